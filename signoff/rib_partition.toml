# One file serves both grades of the same layout: -D grade=-1100mhz gives rib_partition-1100mhz, with clk_core at
# 909 ps. What differs between the grades (design.json's clock, the functional SDC, memory power, goals) is in
# signoff/clock/rib_partition$grade.toml and the files named with $grade.
include = ["signoff/rib_partition.limits.toml", "signoff/clock/rib_partition$grade.toml", "signoff/common/rib_partition.toml"]
name = "rib_partition$grade"
design = "designs/rib_partition$grade.json"

[vars]
grade = ""

# sign-off is of the routed partition from make finish-partition; early runs are given the placed one
# (build/rib_partition/3_place.def)
[files]
synth = "build/rib_partition/1_synth.v"
def = "build/rib_partition/6_final.def"
gds = "build/rib_partition/6_final.gds"
