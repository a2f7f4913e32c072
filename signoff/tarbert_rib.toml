# One file serves both grades of the same layout: -D grade=-1100mhz gives tarbert_rib-1100mhz, with clk_core at
# 909 ps. What differs between the grades (design.json's clocks, the functional SDC, memory power, goals) is in
# signoff/clock/tarbert_rib$grade.toml and the files named with $grade.
include = ["signoff/tarbert_rib.limits.toml", "signoff/clock/tarbert_rib$grade.toml", "signoff/common/tarbert_rib.toml"]
name = "tarbert_rib$grade"
design = "designs/tarbert_rib$grade.json"
patience = 3

[vars]
grade = ""
partition_views = "build/rib_partition"
partition_run = "rib_partition$grade"

# sign-off is of the routed top; early runs are given the placed one (build/tarbert_rib/3_place.def) or the synthesized netlist
[files]
synth = "build/tarbert_rib/1_synth.v"
def = "build/tarbert_rib/6_final.def"
gds = "build/tarbert_rib/6_final.gds"
