# ECO 1, the vehicle-body cut, on release 1.1's routed partition. -D grade=-1100mhz gives
# rib_partition-eco1-1100mhz on the same layout.
include = ["signoff/rib_partition.limits.toml", "signoff/clock/rib_partition$grade.toml", "signoff/common/rib_partition.toml"]
name = "rib_partition-eco1$grade"
design = "designs/rib_partition-eco1$grade.json"

[vars]
grade = ""

# the patched RTL synthesized with the release's settings, and the layout of the ECO stage (make eco1-partition)
[files]
synth = "build/eco1/rib_partition/1_synth.v"
def = "build/eco1/rib_partition/6_final.def"
gds = "build/eco1/rib_partition/6_final.gds"

[frozen]
start = "build/rib_partition/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_lane.u_transform._13008_", "u_lane.u_transform._13009_", "u_lane.u_transform._13010_", "u_lane.u_transform._13011_",
  "u_lane.u_transform._13012_", "u_lane.u_transform._13013_", "u_lane.u_transform._13014_"]
reason = "the old cone of the transform's drop flag, which the ECO stage removes with the gates that then drive nothing"

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 80
