# ECO 1, the vehicle-body cut: the released top with the patched partition's GDS and timing views. The top
# has no ECO of its own, since its database is release 1.1's byte for byte, so it carries no [frozen] table
# (a start equal to the final layout compares the layout with itself) and no goals read from one.
# -D grade=-1100mhz gives tarbert_rib-eco1-1100mhz on the same layout.
include = ["signoff/tarbert_rib.limits.toml", "signoff/clock/tarbert_rib$grade.toml", "signoff/common/tarbert_rib.toml"]
name = "tarbert_rib-eco1$grade"
design = "designs/tarbert_rib-eco1$grade.json"
patience = 3

[vars]
grade = ""
partition_views = "build/eco1/rib_partition"
partition_run = "rib_partition-eco1$grade"

# the top's database is release 1.1's; the netlist is the patched RTL synthesized with the release's
# settings, and the GDS is merged with the patched partition's (make eco1-top)
[files]
synth = "build/eco1/tarbert_rib/1_synth.v"
def = "build/eco1/tarbert_rib/6_final.def"
gds = "build/eco1/tarbert_rib/6_final.gds"
