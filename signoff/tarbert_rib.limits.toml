kind = "block"
kit = "asap7"
# the size check's base: twice the 16,000-cell estimate, since synthesis settings alone move a count by half
cells = 32000

[limits]
ir_drop_pct = 1.92

[timing]
max_delay_ns = 1.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ingest"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_test"
modes = ["capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_shift*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_shift*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func", "capture"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "ingest*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "readout*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_points_per_cycle"
min = 2.4

# outline at RTL freeze: four partitions at 54% utilization, the 50 um spine and 10 um channels and margins
[[goal]]
figure = "die_area_um2"
max = 118000
