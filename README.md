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

**Status: the partition is signed off; the top is not yet.** `rib_partition` passes the whole
sign-off run (SIGNOFF PASS, layout of commit efd2be5, last run at commit d6b9342). `tarbert_rib` is
routed to GDS and mended by a scripted timing ECO (commit 6d8cf6d). Its last whole sign-off run
passed every check it finished (27), timing included, but was stopped during DRC, so the top has no
verdict and no row in `runs/signoff.csv` yet (`runs/top_eco.rst`).

## Targets and results

Every path into or out of an SRAM or FIFO rests on the kit's typical-only macro views, so slack on
those paths is an estimate. Each figure names the run that made it; the runs are listed in
`runs/README.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | partition +23.0 ps; top +35.9 ps (-301 ps before the ECO) | partition sign-off, efd2be5; top sign-off after the ECO, 6d8cf6d |
| hold at SS, TT and FF, every mode | slack >= 0 | partition +9.4 ps; top +6.4 ps (capture FF; -211 ps before the ECO) | partition sign-off, efd2be5; top sign-off after the ECO, 6d8cf6d |
| throughput, four-lidar replay | >= 2.4 points per cycle | 2.664 | bench workload, every run since 833e382 |
| cells per partition | about 27,000 | 30,935 at synthesis (15% over) | partition sign-off, efd2be5 |
| cells at the top | about 16,000 | 15,154 at synthesis | top synthesis, 3072578 |
| bank queue depth | 2 to 8, nearest 27,000 cells reaching 2.4 | 3 | `runs/bank_queue_depth.rst` |
| SLVT share | <= 28% of cells per level | partition 9.5%, top 7.6% | own checks on the routed levels, `runs/own_checks.rst` |
| partition utilization | 54% at the routed database | 53.7% | partition sign-off, efd2be5 |
| channels between partitions | <= 10 um | 9.960 um | floorplan check of the routed top |
| scan chains | 8 balanced per partition, 4 at the top | 734 and 7 x 733 flops per partition, 1,528 to 1,529 at the top; every chain shifted in gate-level simulation | `runs/scan_and_x_checks.rst` |
| routing layers | partition M1-M6, top M1-M7, M8-M9 power | as specified; no router violation at either level; DRC clean at the partition and on the top before the ECO | partition sign-off; top whole sign-off before the ECO |
| hold buffers | < 8% of cell area per level and mode | partition 1.5%, top 2.3% after the ECO | own checks on the routed levels; `runs/top_eco.rst` |
| static IR drop, functional | 0.48% partition, 1.92% top | partition 0.255%, top 1.53% | partition sign-off, efd2be5; top whole sign-off before the ECO |
| static IR drop, shift at 1.25 times its power | 0.6% partition, 2.4% top | partition 0.118%, top 0.644% | own checks on the routed levels |
| port-register clock arrival | within 5% of the period or 30 ps of the mean | top 26.4 ps from the mean at SS, partitions within | own checks on the routed levels |
| port budgets | ingest 600 ps, readout 450 ps, scan 4 ns | in every mode's SDC; sign-off passes sdc, constrained and exceptions at both levels | partition sign-off; top sign-off after the ECO |
| coverage | >= 90% of lines and branches | passes, and runs in CI | landing check |

## What is closed and what is open

Closed: the specification with its review table (`doc/`), the two protocol models (`make model`),
the bit-exact reference model and its cases, the RTL of both levels, the self-checking testbench
(ten runs, all passing, coverage above 90%, all drawn mutants of the top caught), the constraints of
every level and mode, synthesis, floorplans, power grids, scan insertion, placement, clock trees,
routing and GDS of both levels, the hand-off views (`make handoff`), the whole sign-off of the
partition, the equivalence of the placed partition with the RTL, and the project's own checks:
flat timing, shares, shift-mode IR, port-register clocks, scan shift through every chain and the
four-state check.

Open:
- the top's verdict: its whole sign-off after the ECO was stopped during DRC, so DRC of the ECO
  layout, the levels and goals checks and the top's row in `runs/signoff.csv` are still to come
  (the router reported no fault, and the layout before the ECO passed DRC);
- flat timing across the hierarchy, which failed test-mode hold by 217 ps on the layout before the
  ECO (`runs/own_checks.rst`), is to be run again on the ECO's layout;
- the ECO delays the forwarded tester clock `test_shift_clock` by three cells (229 ps at SS) so that
  the tester-timed inputs meet hold; forwarding it from the phase-0 tree and giving the flow a
  test-mode SDC would settle this in the RTL and the flow;
- the RTL freeze, which waits for the ingest word register to stop carrying the reserved beat bits
  60:48 into the FIFO (52 flops that no reader uses since commit 3072578);
- three control mutants of the partition's sign-off draw survive (91, 100, 109), listed in
  `tb/README.rst`;
- the locked cell figures (54,000 and 32,000) are twice the specification's estimates and stand as
  a pending row.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 10 minutes on 15 cores). It runs the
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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and the SDC of each mode for both levels |
| `make signoff` | both levels to GDS, the whole sign-off of each, then the project's own checks |
| `make measure`, `make scan-partition scan-top`, `make xcheck-rtl xcheck-netlist` | the project's own checks |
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
