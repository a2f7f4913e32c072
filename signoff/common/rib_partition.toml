# The kit's bank view charges energy on every clock edge, and the SRAM figure under [power] replaces it.
# Its copy without internal power comes from make power-views, with the same timing.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lib = { typical = "build/power_views/fakeram_256x64.lib" }

# the partition is tested where it stands in the top's testbench, which holds the ingest FIFOs
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rib_partition/func$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rib_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rib_partition/capture.sdc"]

# 700 ps of each 1 ns port path lie outside the partition, 300 ps inside
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after the floorplan"

# the port carries the whole stream word as the plan names it, and no beat kind uses these bits
[[allow]]
what = "unread_input"
names = ["beat_data[61]", "beat_data[60]", "beat_data[59]", "beat_data[58]", "beat_data[57]", "beat_data[56]", "beat_data[55]",
  "beat_data[54]", "beat_data[53]", "beat_data[52]", "beat_data[51]", "beat_data[50]", "beat_data[49]", "beat_data[48]"]
reason = "bits 61:48 of a beat are reserved and ignored; the top drives them low"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held for a whole test session and set before the clocks start"

[[crossing]]
scheme = "static"
from = ["test_scan_en"]
reason = "the top's shift clock generator changes it only while every phase clock is held low, which a testbench assertion checks"

# the workload keeps every bank busy; each grade's bank power is in its signoff/clock file
[power]
mode = "func"
