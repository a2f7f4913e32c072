# Tarbert-RIB

Tarbert-RIB bins the points of four lidars into one range image of 512 columns by 64 rows. Each
lidar streams points, per-sweep transforms and frame markers over its own 64-bit AXI4-Stream port at
750 MHz. Every point is rotated and translated into the vehicle frame, turned into azimuth,
elevation and range by two pipelined CORDICs, and written into the cell it falls in, where the nearer
return is kept. When all four lidars have closed a frame, the image leaves at 256 bits per cycle.
The block is built in ASAP7 at 1.0 GHz as four copies of the hardened partition `rib_partition`
(eight 256 x 64 SRAM banks each) around the top level `tarbert_rib` (four 128 x 64 FIFO macros, the
point crossbar, frame control, readout and the staggered shift clocks of the scan test).

![placed top level](runs/tarbert_rib_placed.png)

The placed top (commit 542f11c): partitions P0 to P3 in a 2x2 array around the 50 um spine, ingest
pins on the west edge, readout on the east, test and clock pins on the south, the keep-out north of
the centre. Colour is cell density.

**Status: not signed off.** Both levels are synthesized, floorplanned, scan-stitched and placed
with timing met at placement. Clock trees, routing, GDS and the sign-off runs are the next work.

## Targets and results

Figures at placement use ideal clocks and estimated parasitics, and every path into or out of an
SRAM or FIFO rests on the kit's typical-only macro views, so they are estimates, not sign-off
figures. Each names the run that made it; the runs are listed in `runs/README.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +26.3 ps, top +124.8 ps at placement | placement, 542f11c |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | met at placement (10 and 36 hold buffers) | placement, 542f11c |
| throughput, four-lidar replay | >= 2.4 points per cycle | 2.664 | bench workload, 833e382 |
| cells per partition | about 27,000 | 31,186 at synthesis (15% over) | depth sweep, 833e382 |
| cells at the top | about 16,000 | 15,696 at synthesis | top synthesis, 542f11c |
| bank queue depth | 2 to 8, nearest 27,000 cells reaching 2.4 | 3 | `runs/bank_queue_depth.rst` |
| SLVT share | <= 28% of cells per level | partition 9.2%, top 3.8% at placement | placement, 542f11c |
| partition utilization | 54% at the routed database | 52.4% at placement | placement, 542f11c |
| channels between partitions | <= 10 um | 10.008 um (north partitions moved onto the M4 track grid) | top placement, 542f11c |
| scan chains | 8 balanced per partition, 4 at the top | 733 to 734 flops per partition chain, 1,581 to 1,582 at the top | placement, 542f11c |
| routing layers | partition M1-M6, top M1-M7, M8-M9 power | settings and pins checked | floorplan check, 542f11c |
| hold buffers | < 8% of cell area per level and mode | not measured after the clock tree | not run |
| static IR drop | 0.48% partition, 1.92% top (functional); 0.6% and 2.4% in shift | not run | not run |
| port budgets | ingest 600 ps, readout 450 ps, scan 4 ns | in every mode's SDC; early sign-off passes sdc, constrained and exceptions | early sign-off, 542f11c |

## What is closed and what is open

Closed: the specification with its review table (`doc/`), the two protocol models (`make model`),
the bit-exact reference model and its cases, the RTL of both levels, the self-checking testbench
(ten runs, all passing, with coverage above 90% of lines and branches), the constraints of every
level and mode, synthesis, floorplans, power grids, scan insertion and placement of both levels, the
equivalence of the placed partition with the RTL, and the landing check.

Open, in the order they will be worked:
- clock trees of both levels (a trial tree on the partition spreads its register arrivals by 79 ps
  at typical, `runs/partition_clock_tree.rst`), routing, GDS and the hand-off views;
- the whole sign-off run at each level, flat timing across the hierarchy, and the project's own
  checks after routing (scan shift through every chain, the four-state check, hold-buffer share,
  shift-mode IR, skew and insertion delay at the port registers);
- the channel between the north and south partitions, 8 nm over its 10 um bound;
- RTL freeze.

The open items that the sign-off command judges are listed in `signoff/pending` with their figures.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 12 minutes on 15 cores). It runs the
reference model's self-test and the check of the committed cases against their generator, the lock,
design, bench and mutant checks of the sign-off command, the partition through synthesis, placement
and repair with the placement checks, the equivalence of the placed partition with the RTL, the
floorplan and scan check, and the early sign-off of both levels. Its last line is `N passed, M
failed`.

| command | result |
|---|---|
| `make place-partition`, `make abstract-partition` | partition synthesis, floorplan, placement and its views for the top |
| `make place-top`, `make picture-top` | top synthesis, floorplan and placement, and its picture |
| `make cts-partition`, `make grt-partition` | partition clock tree and global route (trial) |
| `make model` | the Murphi models of the frame protocol and the bank pipeline (outside CI) |
| `make ci` | the landing check |

Needed on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator 5, Python 3.11, and the design tools that
`tools/README.rst` lists with their versions and steps. `build/` holds every result and is rebuilt
by `make` from the committed files.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file; `rib_pkg.sv` holds the parameters |
| `models/` | simulation models of the SRAM, the FIFO macro and the two kit cells the RTL instantiates |
| `model/` | reference model, queue study, Murphi models |
| `tb/`, `tests/` | testbench; cases and their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and placement hooks of each level |
| `tools/` | synthesis script, tool settings, equivalence job |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |
