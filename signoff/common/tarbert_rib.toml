# The kit's memory views charge energy on every clock edge, and the SRAM figures under [power] replace it.
# Their copies without internal power come from make power-views, with the same timing.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lib = { typical = "build/power_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = { typical = "build/power_views/fakeregfile_128x64.lib" }

[[macro]]
name = "rib_partition"
lef = "$partition_views/rib_partition.lef"
gds = "$partition_views/6_final.gds"
lib = { slow = "$partition_views/rib_partition_slow.lib", typical = "$partition_views/rib_partition_typical.lib", fast = "$partition_views/rib_partition_fast.lib" }
# the partition's own run at the same grade gives its power and the level's verdict
report = "build/signoff/$partition_run/report.json"

[[mode]]
name = "func"
sdc = ["constraints/tarbert_rib/func$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarbert_rib/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tarbert_rib/capture.sdc"]

# the forwarded tester clock is ring state 0, with the phase clocks' period
[[timing.clock]]
name = "test_shift_clock"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "test_shift_clock"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["status*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# in test modes every data port is timed to the tester's budget against test_shift_clock
[[timing.port]]
name = ["ingest*", "readout*", "status*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after the floorplan"

# bits 61:48 of every beat are reserved and ignored, and the ingest word carries tlast in bit 61
[[allow]]
what = "unread_input"
names = ["ingest0_tdata[48]", "ingest0_tdata[49]", "ingest0_tdata[50]", "ingest0_tdata[51]", "ingest0_tdata[52]",
  "ingest0_tdata[53]", "ingest0_tdata[54]", "ingest0_tdata[55]", "ingest0_tdata[56]", "ingest0_tdata[57]",
  "ingest0_tdata[58]", "ingest0_tdata[59]", "ingest0_tdata[60]", "ingest0_tdata[61]", "ingest1_tdata[48]",
  "ingest1_tdata[49]", "ingest1_tdata[50]", "ingest1_tdata[51]", "ingest1_tdata[52]", "ingest1_tdata[53]",
  "ingest1_tdata[54]", "ingest1_tdata[55]", "ingest1_tdata[56]", "ingest1_tdata[57]", "ingest1_tdata[58]",
  "ingest1_tdata[59]", "ingest1_tdata[60]", "ingest1_tdata[61]", "ingest2_tdata[48]", "ingest2_tdata[49]",
  "ingest2_tdata[50]", "ingest2_tdata[51]", "ingest2_tdata[52]", "ingest2_tdata[53]", "ingest2_tdata[54]",
  "ingest2_tdata[55]", "ingest2_tdata[56]", "ingest2_tdata[57]", "ingest2_tdata[58]", "ingest2_tdata[59]",
  "ingest2_tdata[60]", "ingest2_tdata[61]", "ingest3_tdata[48]", "ingest3_tdata[49]", "ingest3_tdata[50]",
  "ingest3_tdata[51]", "ingest3_tdata[52]", "ingest3_tdata[53]", "ingest3_tdata[54]", "ingest3_tdata[55]",
  "ingest3_tdata[56]", "ingest3_tdata[57]", "ingest3_tdata[58]", "ingest3_tdata[59]", "ingest3_tdata[60]",
  "ingest3_tdata[61]"]
reason = "bits 61:48 of a beat are reserved and ignored; the FIFO word holds tlast in bit 61 and 0 in bits 60:48"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk_ingest and clk_core trees; they only feed scan inputs"

[[crossing]]
scheme = "reset"
from = ["rst_ingest_n"]
to = ["u_core_rst_ingest_sync.*", "u_ingest_rst_ingest_sync.*"]
reason = "asynchronous ingest reset, synchronized into clk_core and clk_ingest with asynchronous assertion; its asynchronous copies reach only the tready ports and the two-flop synchronizers of its clocked copies, from which the logic that it does not clear resets (make reset-paths holds this, since the crossing search stops at the synchronizers)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asynchronous core reset, synchronized into clk_core, clk_ingest and clk_test with asynchronous assertion; every copy stays low for two edges at least, so a state register that it reaches is reset again on the edge after one at which it may take a partial value"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held for a whole test session and set before the clocks start"

[[crossing]]
scheme = "static"
from = ["test_scan_in"]
modes = ["func"]
reason = "scan data is read only while the chains shift; in functional mode every scan enable is held low"

[[crossing]]
scheme = "synchroniser"
from = ["test_scan_en"]
reason = "the tester's scan enable, read only by the shift clock generator's two-flop synchronizer on clk_test"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest*.write_pointer_gray_q*", "u_ingest_fifo*.read_pointer_gray_q*"]
reason = "Gray FIFO pointers between clk_ingest and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest_fifo*.flush_done_q*"]
reason = "the core side's flush-done level back to clk_ingest, which holds tready low until it rises"

# bumps: 50 um grid from 25 um in at the south-west corner, VDD and VSS in a checkerboard, each bump as
# points on the two M9 straps of its rail under its 20 um pad; the lists are printed by flow/tarbert_rib/bumps.tcl
[power]
mode = "func"
# every FIFO is active in full-rate replay (its power is in each grade's signoff/clock file), and each partition
# brings its own run's power
sources.VDD = [
  ["M9", 22.5, 17.5], ["M9", 22.5, 22.5], ["M9", 22.5, 27.5], ["M9", 22.5, 32.5], ["M9", 32.5, 17.5], ["M9", 32.5, 22.5], ["M9", 32.5, 27.5], ["M9", 32.5, 32.5],
  ["M9", 122.5, 17.5], ["M9", 122.5, 22.5], ["M9", 122.5, 27.5], ["M9", 122.5, 32.5], ["M9", 132.5, 17.5], ["M9", 132.5, 22.5], ["M9", 132.5, 27.5], ["M9", 132.5, 32.5],
  ["M9", 222.5, 17.5], ["M9", 222.5, 22.5], ["M9", 222.5, 27.5], ["M9", 222.5, 32.5], ["M9", 232.5, 17.5], ["M9", 232.5, 22.5], ["M9", 232.5, 27.5], ["M9", 232.5, 32.5],
  ["M9", 322.5, 17.5], ["M9", 322.5, 22.5], ["M9", 322.5, 27.5], ["M9", 322.5, 32.5], ["M9", 332.5, 17.5], ["M9", 332.5, 22.5], ["M9", 332.5, 27.5], ["M9", 332.5, 32.5],
  ["M9", 72.5, 67.5], ["M9", 72.5, 72.5], ["M9", 72.5, 77.5], ["M9", 72.5, 82.5], ["M9", 82.5, 67.5], ["M9", 82.5, 72.5], ["M9", 82.5, 77.5], ["M9", 82.5, 82.5],
  ["M9", 172.5, 67.5], ["M9", 172.5, 72.5], ["M9", 172.5, 77.5], ["M9", 172.5, 82.5], ["M9", 182.5, 67.5], ["M9", 182.5, 72.5], ["M9", 182.5, 77.5], ["M9", 182.5, 82.5],
  ["M9", 272.5, 67.5], ["M9", 272.5, 72.5], ["M9", 272.5, 77.5], ["M9", 272.5, 82.5], ["M9", 282.5, 67.5], ["M9", 282.5, 72.5], ["M9", 282.5, 77.5], ["M9", 282.5, 82.5],
  ["M9", 22.5, 117.5], ["M9", 22.5, 122.5], ["M9", 22.5, 127.5], ["M9", 22.5, 132.5], ["M9", 32.5, 117.5], ["M9", 32.5, 122.5], ["M9", 32.5, 127.5], ["M9", 32.5, 132.5],
  ["M9", 122.5, 117.5], ["M9", 122.5, 122.5], ["M9", 122.5, 127.5], ["M9", 122.5, 132.5], ["M9", 132.5, 117.5], ["M9", 132.5, 122.5], ["M9", 132.5, 127.5], ["M9", 132.5, 132.5],
  ["M9", 222.5, 117.5], ["M9", 222.5, 122.5], ["M9", 222.5, 127.5], ["M9", 222.5, 132.5], ["M9", 232.5, 117.5], ["M9", 232.5, 122.5], ["M9", 232.5, 127.5], ["M9", 232.5, 132.5],
  ["M9", 322.5, 117.5], ["M9", 322.5, 122.5], ["M9", 322.5, 127.5], ["M9", 322.5, 132.5], ["M9", 332.5, 117.5], ["M9", 332.5, 122.5], ["M9", 332.5, 127.5], ["M9", 332.5, 132.5],
  ["M9", 72.5, 167.5], ["M9", 72.5, 172.5], ["M9", 72.5, 177.5], ["M9", 72.5, 182.5], ["M9", 82.5, 167.5], ["M9", 82.5, 172.5], ["M9", 82.5, 177.5], ["M9", 82.5, 182.5],
  ["M9", 172.5, 167.5], ["M9", 172.5, 172.5], ["M9", 172.5, 177.5], ["M9", 172.5, 182.5], ["M9", 182.5, 167.5], ["M9", 182.5, 172.5], ["M9", 182.5, 177.5], ["M9", 182.5, 182.5],
  ["M9", 272.5, 167.5], ["M9", 272.5, 172.5], ["M9", 272.5, 177.5], ["M9", 272.5, 182.5], ["M9", 282.5, 167.5], ["M9", 282.5, 172.5], ["M9", 282.5, 177.5], ["M9", 282.5, 182.5],
  ["M9", 22.5, 217.5], ["M9", 22.5, 222.5], ["M9", 22.5, 227.5], ["M9", 22.5, 232.5], ["M9", 32.5, 217.5], ["M9", 32.5, 222.5], ["M9", 32.5, 227.5], ["M9", 32.5, 232.5],
  ["M9", 122.5, 217.5], ["M9", 122.5, 222.5], ["M9", 122.5, 227.5], ["M9", 122.5, 232.5], ["M9", 132.5, 217.5], ["M9", 132.5, 222.5], ["M9", 132.5, 227.5], ["M9", 132.5, 232.5],
  ["M9", 222.5, 217.5], ["M9", 222.5, 222.5], ["M9", 222.5, 227.5], ["M9", 222.5, 232.5], ["M9", 232.5, 217.5], ["M9", 232.5, 222.5], ["M9", 232.5, 227.5], ["M9", 232.5, 232.5],
  ["M9", 322.5, 217.5], ["M9", 322.5, 222.5], ["M9", 322.5, 227.5], ["M9", 322.5, 232.5], ["M9", 332.5, 217.5], ["M9", 332.5, 222.5], ["M9", 332.5, 227.5], ["M9", 332.5, 232.5],
  ["M9", 72.5, 267.5], ["M9", 72.5, 272.5], ["M9", 72.5, 277.5], ["M9", 72.5, 282.5], ["M9", 82.5, 267.5], ["M9", 82.5, 272.5], ["M9", 82.5, 277.5], ["M9", 82.5, 282.5],
  ["M9", 172.5, 267.5], ["M9", 172.5, 272.5], ["M9", 172.5, 277.5], ["M9", 172.5, 282.5], ["M9", 182.5, 267.5], ["M9", 182.5, 272.5], ["M9", 182.5, 277.5], ["M9", 182.5, 282.5],
  ["M9", 272.5, 267.5], ["M9", 272.5, 272.5], ["M9", 272.5, 277.5], ["M9", 272.5, 282.5], ["M9", 282.5, 267.5], ["M9", 282.5, 272.5], ["M9", 282.5, 277.5], ["M9", 282.5, 282.5],
]
sources.VSS = [
  ["M9", 67.5, 17.5], ["M9", 67.5, 22.5], ["M9", 67.5, 27.5], ["M9", 67.5, 32.5], ["M9", 77.5, 17.5], ["M9", 77.5, 22.5], ["M9", 77.5, 27.5], ["M9", 77.5, 32.5],
  ["M9", 167.5, 17.5], ["M9", 167.5, 22.5], ["M9", 167.5, 27.5], ["M9", 167.5, 32.5], ["M9", 177.5, 17.5], ["M9", 177.5, 22.5], ["M9", 177.5, 27.5], ["M9", 177.5, 32.5],
  ["M9", 267.5, 17.5], ["M9", 267.5, 22.5], ["M9", 267.5, 27.5], ["M9", 267.5, 32.5], ["M9", 277.5, 17.5], ["M9", 277.5, 22.5], ["M9", 277.5, 27.5], ["M9", 277.5, 32.5],
  ["M9", 17.5, 67.5], ["M9", 17.5, 72.5], ["M9", 17.5, 77.5], ["M9", 17.5, 82.5], ["M9", 27.5, 67.5], ["M9", 27.5, 72.5], ["M9", 27.5, 77.5], ["M9", 27.5, 82.5],
  ["M9", 117.5, 67.5], ["M9", 117.5, 72.5], ["M9", 117.5, 77.5], ["M9", 117.5, 82.5], ["M9", 127.5, 67.5], ["M9", 127.5, 72.5], ["M9", 127.5, 77.5], ["M9", 127.5, 82.5],
  ["M9", 217.5, 67.5], ["M9", 217.5, 72.5], ["M9", 217.5, 77.5], ["M9", 217.5, 82.5], ["M9", 227.5, 67.5], ["M9", 227.5, 72.5], ["M9", 227.5, 77.5], ["M9", 227.5, 82.5],
  ["M9", 317.5, 67.5], ["M9", 317.5, 72.5], ["M9", 317.5, 77.5], ["M9", 317.5, 82.5], ["M9", 327.5, 67.5], ["M9", 327.5, 72.5], ["M9", 327.5, 77.5], ["M9", 327.5, 82.5],
  ["M9", 67.5, 117.5], ["M9", 67.5, 122.5], ["M9", 67.5, 127.5], ["M9", 67.5, 132.5], ["M9", 77.5, 117.5], ["M9", 77.5, 122.5], ["M9", 77.5, 127.5], ["M9", 77.5, 132.5],
  ["M9", 167.5, 117.5], ["M9", 167.5, 122.5], ["M9", 167.5, 127.5], ["M9", 167.5, 132.5], ["M9", 177.5, 117.5], ["M9", 177.5, 122.5], ["M9", 177.5, 127.5], ["M9", 177.5, 132.5],
  ["M9", 267.5, 117.5], ["M9", 267.5, 122.5], ["M9", 267.5, 127.5], ["M9", 267.5, 132.5], ["M9", 277.5, 117.5], ["M9", 277.5, 122.5], ["M9", 277.5, 127.5], ["M9", 277.5, 132.5],
  ["M9", 17.5, 167.5], ["M9", 17.5, 172.5], ["M9", 17.5, 177.5], ["M9", 17.5, 182.5], ["M9", 27.5, 167.5], ["M9", 27.5, 172.5], ["M9", 27.5, 177.5], ["M9", 27.5, 182.5],
  ["M9", 117.5, 167.5], ["M9", 117.5, 172.5], ["M9", 117.5, 177.5], ["M9", 117.5, 182.5], ["M9", 127.5, 167.5], ["M9", 127.5, 172.5], ["M9", 127.5, 177.5], ["M9", 127.5, 182.5],
  ["M9", 217.5, 167.5], ["M9", 217.5, 172.5], ["M9", 217.5, 177.5], ["M9", 217.5, 182.5], ["M9", 227.5, 167.5], ["M9", 227.5, 172.5], ["M9", 227.5, 177.5], ["M9", 227.5, 182.5],
  ["M9", 317.5, 167.5], ["M9", 317.5, 172.5], ["M9", 317.5, 177.5], ["M9", 317.5, 182.5], ["M9", 327.5, 167.5], ["M9", 327.5, 172.5], ["M9", 327.5, 177.5], ["M9", 327.5, 182.5],
  ["M9", 67.5, 217.5], ["M9", 67.5, 222.5], ["M9", 67.5, 227.5], ["M9", 67.5, 232.5], ["M9", 77.5, 217.5], ["M9", 77.5, 222.5], ["M9", 77.5, 227.5], ["M9", 77.5, 232.5],
  ["M9", 167.5, 217.5], ["M9", 167.5, 222.5], ["M9", 167.5, 227.5], ["M9", 167.5, 232.5], ["M9", 177.5, 217.5], ["M9", 177.5, 222.5], ["M9", 177.5, 227.5], ["M9", 177.5, 232.5],
  ["M9", 267.5, 217.5], ["M9", 267.5, 222.5], ["M9", 267.5, 227.5], ["M9", 267.5, 232.5], ["M9", 277.5, 217.5], ["M9", 277.5, 222.5], ["M9", 277.5, 227.5], ["M9", 277.5, 232.5],
  ["M9", 17.5, 267.5], ["M9", 17.5, 272.5], ["M9", 17.5, 277.5], ["M9", 17.5, 282.5], ["M9", 27.5, 267.5], ["M9", 27.5, 272.5], ["M9", 27.5, 277.5], ["M9", 27.5, 282.5],
  ["M9", 117.5, 267.5], ["M9", 117.5, 272.5], ["M9", 117.5, 277.5], ["M9", 117.5, 282.5], ["M9", 127.5, 267.5], ["M9", 127.5, 272.5], ["M9", 127.5, 277.5], ["M9", 127.5, 282.5],
  ["M9", 217.5, 267.5], ["M9", 217.5, 272.5], ["M9", 217.5, 277.5], ["M9", 217.5, 282.5], ["M9", 227.5, 267.5], ["M9", 227.5, 272.5], ["M9", 227.5, 277.5], ["M9", 227.5, 282.5],
  ["M9", 317.5, 267.5], ["M9", 317.5, 272.5], ["M9", 317.5, 277.5], ["M9", 317.5, 282.5], ["M9", 327.5, 267.5], ["M9", 327.5, 272.5], ["M9", 327.5, 277.5], ["M9", 327.5, 282.5],
]
