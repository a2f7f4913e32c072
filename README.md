# Tarbert-RIB

Tarbert-RIB bins the points of four lidars into one range image of 512 columns by 64 rows. Each
lidar streams points, per-sweep transforms and frame markers over its own 64-bit AXI4-Stream port at
750 MHz. Every point is rotated and translated into the vehicle frame, turned into azimuth,
elevation and range by two pipelined CORDICs, and written into the cell it falls in, where the nearer
return is kept. When all four lidars have closed a frame, the image leaves at 256 bits per cycle.
The block is built in ASAP7 at 1.0 GHz as four copies of the hardened partition `rib_partition`
(eight 256 x 64 SRAM banks each) around the top level `tarbert_rib` (four 128 x 64 FIFO macros, the
point crossbar, frame control, readout and the staggered shift clocks of the scan test).

![routed top level](runs/tarbert_rib_layout.png)

The routed top: partitions P0 to P3 in a 2x2 array around the 50 um spine, ingest pins on the west
edge, readout on the east, test and clock pins on the south, the keep-out north of the centre. The
routed partition is in `runs/partition_layout.png`.

**Status: release 1.0, signed off.** One `make signoff` from a clean checkout of commit 2d4c8ea,
with an empty build folder, gave SIGNOFF PASS at `rib_partition` and `tarbert_rib` and passed every
one of the project's own checks (`runs/clean_signoff.rst`); `signoff run --release` then passed at
both levels on that build (`runs/release_1_0.rst`). The figures are in `runs/signoff.csv`. The top's
layout is the flow's route mended by its scripted ECO (`make eco-top`), which at this commit pads no
pin and only removes 41 surplus scan-input hold cells.

**RTL freeze: commit 3070d7b.** Each RTL change after it names its cause in its commit and in `runs/`;
the one change so far is the readout unit's ready (6a987b6, `runs/top_closure.rst`).

## Targets and results

Every path into or out of an SRAM or FIFO rests on the kit's typical-only macro views, so slack on
those paths is an estimate, and so are the IR figures, which take the specification's memory power.
Every figure below comes from the clean sign-off run at commit 2d4c8ea and the own checks of that run
(`runs/clean_signoff.rst`), unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | partition +23.0 ps; top +71.6 ps; flat across the levels +23.0 ps | sign-off of each level; flat timing (own check) |
| hold at SS, TT and FF, every mode | slack >= 0 | partition +9.4 ps; top +6.9 ps (FF), test modes +20.1 ps at SS; flat +6.9 ps | sign-off of each level; flat timing |
| throughput, four-lidar replay | >= 2.4 points per cycle | 2.664 | bench workload in both sign-off runs |
| cells per partition | about 27,000 | 30,935 at synthesis (15% over), the planned size (`doc/plan.rst`) | partition sign-off |
| cells at the top | about 16,000 | 15,564 at synthesis | top sign-off |
| bank queue depth | 2 to 8, nearest 27,000 cells reaching 2.4 | 3 | `runs/bank_queue_depth.rst` |
| SLVT share | <= 28% of cells per level | partition 9.5%, top 12.6% | shares (own check) |
| partition utilization | 54% at the routed database | 53.7%, outline 21,682 um2 (goal at most 21,700) | partition sign-off, floorplan check |
| top outline | at most 118,000 um2 (goal) | 117,913 um2 | top sign-off |
| channels between partitions | <= 10 um | 9.960 um | floorplan check of the routed top |
| scan chains | 8 balanced per partition, 4 at the top | 733 to 734 flops per partition chain, 1,515 to 1,516 at the top, 5 lockup latches | scan shift of all 36 chains, floorplan check |
| routing layers | partition M1-M6, top M1-M7, M8-M9 power | as specified; no router violation; DRC and LVS pass at both levels | sign-off of each level |
| hold buffers | < 8% of cell area per level and mode | partition 1.5%; top 2.2% (1.8% in func) | shares (own check) |
| static IR drop, functional | 0.48% partition, 1.92% top | partition 0.255%, top 1.53% | sign-off of each level |
| static IR drop, shift at 1.25 times its power | 0.6% partition, 2.4% top | partition 0.131%, top 0.639% | shift IR (own check) |
| port-register clock arrival | within 5% of the period or 30 ps of the mean | func at SS: top 24.5 ps from the mean, partitions within 8.6 ps (limit 50 ps); shift and capture within 68.4 ps (limit 500 ps) | port clocks (own check) |
| port budgets | ingest 600 ps, readout 450 ps, scan 4 ns | in every mode's SDC; sign-off passes sdc, constrained and exceptions at both levels | sign-off of each level |
| coverage | >= 90% of lines and branches | 99.7% of lines, 98.9% of branches | top sign-off; runs in CI |
| mutants | at least 85% of all and 70% of control mutants caught | top 30 of 30 and 20 of 20; partition 30 of 30 and 19 of 20 | sign-off of each level |

## What is closed and what is open

Closed: the specification with its review table (`doc/`), the two protocol models (`make model`),
the bit-exact reference model and its cases, the RTL of both levels, the self-checking testbench (ten
runs, all passing), the constraints of every level and mode, synthesis, floorplans, power grids, scan
insertion with lockup latches, placement, clock trees balanced for the test modes, routing and GDS of
both levels, the top's scripted ECO, the hand-off views (`make handoff`) with the hold, IR and scan
reports (`make reports`), the clean sign-off of both levels, and the project's own checks on the
signed-off layouts: flat timing in every mode and corner, shares, shift-mode IR, port-register clocks,
the top's timing views against flat timing, scan shift through all 36 chains, the four-state check and
the floorplan check (`runs/clean_signoff.rst`, `runs/top_closure.rst`).

Open:
- control mutant 100 of the partition's sign-off draw survives, since no top-level source can make
  the item it changes (`tb/README.rst`); the mutant check passes at 95%.

The specification's size check takes twice each level's cell estimate as its base (54,000 and 32,000),
so the synthesized counts stay compared with the estimates in the table above; the partition's measured
size stands in the specification as the planned one (`doc/plan.rst`, Sizes).

## Release 1.0

Release 1.0 is the layout of commit 2d4c8ea. Its hand-off set, built by `make signoff` and
`make handoff` into `build/rib_partition/handoff` and `build/tarbert_rib/handoff`, holds for each level
the GDS (the top's merged with the four partitions), the scan-inserted netlist, the LEF, Liberty at
the slow, typical and fast corners, SPEF for each corner, the SDC of func, shift and capture, a
manifest with each file's stage, commit and sha256, and the hold, IR and scan reports of `make
reports`. The release runs and the checksums of the GDS and netlists are in `runs/release_1_0.rst`,
and the use of each view and its known limits in `doc/integration.rst`.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 6 minutes on 15 cores). It runs the
reference model's self-test and the check of the committed cases against their generator, the lock,
design, bench, mutant and coverage checks of the sign-off command at the top and the lock, design
and bench checks at the partition, the partition through synthesis, placement and repair with the
placement checks, the equivalence of the placed partition with the RTL, the floorplan and scan
check, and the early sign-off of both levels. Its last line is `N passed, M failed`.

| command | result |
|---|---|
| `make place-partition` | partition synthesis, floorplan, scan insertion and placement |
| `make finish-partition abstract-partition` | partition clock tree, routing, GDS, LEF and the three timing views |
| `make gds-top` | top synthesis to GDS with the routed partition |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlist and the SDC of each mode (the 1.1 GHz grade's func-1100mhz included) for both levels, with a manifest |
| `make signoff` | both levels to GDS, the whole sign-off of each and the project's own checks (48 minutes on 15 cores from a clean checkout) |
| `make measure`, `make measure-views`, `make scan-partition scan-top`, `make xcheck-rtl xcheck-netlist` | the project's own checks |
| `make reports` | hold and static IR-drop reports of both levels in their hand-off folders, from the sign-off runs and the own checks (`runs/handoff_reports.rst`), and the same reports of the 1.1 GHz grade in `reports/grade-1100mhz` |
| `make scan-lockup scan-lockup-faults SCAN_STAGE=final` | the scan check on copies of the routed top with lockup latches, good and faulty |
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
| `flow/` | floorplan, power grid, scan, clock tree, routing and hand-off scripts of each level |
| `tools/` | synthesis script, tool settings, equivalence job, the four-state check's runner |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records, sign-off figures (`signoff.csv`) and layout pictures |
