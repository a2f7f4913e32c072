kind = "block"
kit = "asap7"
# the size check's base: twice the 27,000-cell estimate, since synthesis settings alone move a count by half
cells = 54000

[limits]
ir_drop_pct = 0.48

[routing]
top_layer = "M6"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 54% utilization of the routed partition
[[goal]]
figure = "die_area_um2"
max = 21700
