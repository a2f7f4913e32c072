# Tarbert-RIB

Tarbert-RIB bins the points of four lidars into one range image of 512 columns by 64 rows. Each
lidar streams points, per-sweep transforms and frame markers over its own 64-bit AXI4-Stream port at
750 MHz. Every point is rotated and translated into the vehicle frame, turned into azimuth,
elevation and range by two pipelined CORDICs, and written into the cell it falls in, where the nearer
return is kept. When all four lidars have closed a frame, the image leaves at 256 bits per cycle.
The block is built in ASAP7 at 1.0 GHz, and as a 1.1 GHz grade on the same layout, as four copies of
the hardened partition `rib_partition` (eight 256 x 64 SRAM banks each) around the top level
`tarbert_rib` (four 128 x 64 FIFO macros, the point crossbar, frame control, readout and the staggered
shift clocks of the scan test).

![routed top level](runs/tarbert_rib_layout.png)

The routed top: partitions P0 to P3 in a 2x2 array around the 50 um spine, ingest pins on the west
edge, readout on the east, test and clock pins on the south, the keep-out north of the centre. The
routed partition is in `runs/partition_layout.png`.

**Status: release 1.2 (ECO 1, the vehicle-body cut) signed off at the partition; its top is open on
one tool limit. Releases 1.1 and 1.0 stand.** From release 1.2 a point that lies in the vehicle's body
footprint (-250 to 250 cm in x, -100 to 100 cm in y of the vehicle frame) is dropped and counted. The
change is an ECO on release 1.1's routed layouts (`runs/eco1.rst`, `eco/README.rst`): patches in `eco/`
applied to a copy of the sources, and one scripted stage on the routed partition that replaces the cone
of the transform's drop flag (35 gates added, 7 removed, none moved). One `make signoff` from a clean
checkout of commit a0f8efa, with an empty build folder, built release 1.1 and then the ECO and ran the
sign-off of all eight configurations: SIGNOFF PASS at `rib_partition`, `rib_partition-1100mhz`,
`tarbert_rib`, `tarbert_rib-1100mhz`, `rib_partition-eco1` and `rib_partition-eco1-1100mhz`, and
SIGNOFF OPEN at `tarbert_rib-eco1` and `tarbert_rib-eco1-1100mhz`. At the ECO's top every check passed
but the [frozen] table and the four goals that read its figures: sign-off refuses a start that equals
the final layout, and the ECO leaves the top's database as released. They stand in `signoff/pending`,
and `make eco1-compare-top-def` stands in for them. Every own check passed on both releases' layouts,
the top's floorplan check after a fix of its input (0eeb2dd, `runs/eco1.rst`). The figures are in `runs/signoff.csv`.
A second clean `make signoff` of a76107b on a new machine (sign-off 1.6d) gave the same eight verdicts
and left `runs/signoff.csv` unchanged, with every own check passing, and sign-off 1.6d refuses the top's
frozen table as before (`runs/eco1.rst`, Repeat on a new machine).

Release 1.1 is the layout built from commit ba55ddf, signed off at both clocks (`runs/release_1_1.rst`),
and `make signoff` rebuilds it with the same figures.

Release 1.0 stays the layout of commit 2d4c8ea, reproducible from that commit (`runs/release_1_0.rst`).

**RTL freeze: commit 3070d7b.** Each RTL change after it names its cause in its commit and in `runs/`;
the one change so far is the readout unit's ready (6a987b6, `runs/top_closure.rst`). The grade needed
no RTL change (`runs/grade_causes.rst`).

## Targets and results

Every path into or out of an SRAM or FIFO rests on the kit's typical-only macro views, so slack on
those paths is an estimate, and so are the power and IR figures, which take the specification's memory
power. Every figure below comes from the clean sign-off run at commit ba55ddf and the own checks of that
run (`runs/release_1_1.rst`), unless the row names another run. The two clock columns are the same
layout.

| target | specification | 1.0 GHz | 1.1 GHz grade | run |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | partition +50.7 ps; top +113.3 ps; flat across the levels +121.3 ps | partition +22.7 ps; top +22.3 ps; flat +30.3 ps | sign-off of each configuration; flat timing (own check) |
| hold at SS, TT and FF, every mode | slack >= 0 | partition +5.4 ps; top +7.4 ps (FF); flat +7.4 ps (FF) | the same: +5.4, +7.4 and +7.4 ps | sign-off of each configuration; flat timing |
| `clk_core` period | 1.0 ns; the grade 0.909 ns (goal) | 1.0 ns | 0.909 ns, goal met at both levels | sign-off's sdc and goals checks |
| throughput, four-lidar replay | >= 2.4 points per cycle | 2.664 | 2.664, with `clk_core` at 0.909 ns, `clk_ingest` at 1.333 ns and `clk_test` at 2.5 ns | sign-off's bench, workload run |
| cells per partition | about 27,000 | 30,935 at synthesis (15% over), the planned size (`doc/plan.rst`) | the same netlist, synthesized for 1.0 ns and laid out at the grade | partition sign-off |
| cells at the top | about 16,000 | 15,119 at synthesis | the same | top sign-off |
| bank queue depth | 2 to 8, nearest 27,000 cells reaching 2.4 | 3 | 3 | `runs/bank_queue_depth.rst` |
| SLVT share | <= 28% of cells per level | partition 17.5%, top 10.3% | the same layout | shares (own check) |
| partition utilization | 54% at the routed database | 54.5% (floorplan check, within 2 points), outline 21,682 um2 (goal at most 21,700) | the same | partition sign-off, floorplan check |
| top outline | at most 118,000 um2 (goal) | 117,913 um2 | the same | top sign-off |
| channels between partitions | <= 10 um | 9.960 um | the same | floorplan check of the routed top |
| scan chains | 8 balanced per partition, 4 at the top | 733 to 734 flops per partition chain, 1,515 to 1,516 at the top, 6 lockup latches | the same | scan shift of all 36 chains, floorplan check |
| routing layers | partition M1-M6, top M1-M7, M8-M9 power | as specified; no router violation; DRC and LVS pass at both levels | the same | sign-off of each configuration |
| hold buffers | < 8% of cell area per level and mode | partition 3.10%; top 2.77% (2.37% in func) | the same | shares (own check) |
| static IR drop, functional | 0.48% partition, 1.92% top at the workload's power (0.6% and 2.4% at 1.25 times) | partition 0.133%, top 1.538% | partition 0.147%; top 1.685% (2.107% at 1.25 times) | sign-off's ir check |
| static IR drop, shift at 1.25 times its power | 0.6% partition, 2.4% top | partition 0.106%, top 0.669% | the same run, since shift is unchanged | shift IR (own check) |
| power, functional workload | | partition 25.6 mW, top 114.0 mW with the partitions (estimates) | partition 28.0 mW, top 124.9 mW with the partitions (estimates) | sign-off's power check |
| port-register clock arrival | within 5% of the period or 30 ps of the mean | func at SS: 26.4 ps from the mean (limit 50 ps); shift and capture within 66.5 ps (limit 500 ps) | 26.4 ps (limit 45 ps) | port clocks (own check) |
| port budgets | ingest 600 ps, readout 450 ps, scan 4 ns, partition ports 70% outside | in every mode's SDC; sign-off passes sdc, constrained and exceptions at both levels | the same budgets; partition ports 637 ps outside at 909 ps | sign-off of each configuration |
| coverage | >= 90% of lines and branches | 99.7% of lines, 98.9% of branches | the same | top sign-off; runs in CI |
| mutants | at least 85% of all and 70% of control mutants caught | top 30 of 30 and 20 of 20; partition 30 of 30 and 19 of 20 | the same | sign-off of each configuration |

## What is closed and what is open

Closed: the specification with its review table (`doc/`), the two protocol models (`make model`),
the bit-exact reference model and its cases, the RTL of both levels, the self-checking testbench (ten
runs, all passing), the constraints of every level and mode at both grades, synthesis, floorplans,
power grids, scan insertion with lockup latches, placement, clock trees balanced for the test modes,
routing and GDS of both levels closed at 1.1 GHz, the top's scripted ECO, the hand-off views (`make
handoff`, with the grade's functional SDC) with the hold, IR and scan reports of both grades (`make
reports`), the clean sign-off of both levels at both clocks, and the project's own checks on the
signed-off layouts: flat timing in every mode (the grade's functional mode included) at SS, TT and FF,
shares, shift-mode IR, port-register clocks, the top's timing views against flat timing, scan shift
through all 36 chains, the four-state check and the floorplan checks. The testbench runs each clock at
its own period at both grades (5bac4c4), and sign-off's own bench, power and IR checks pass at the
grade's top. ECO 1 (release 1.2): its specification and review rows, the patches and the copy they make, the
reference model and cases of the body cut, the scripted stage on the routed partition, the top's merge,
the partition's sign-off at both grades, and every own check on the ECO's layouts.

Open:
- `tarbert_rib-eco1` (both grades): sign-off refuses the top's [frozen] table, whose start is the
  released DEF and equals the ECO's top layout, so the frozen check and the goals of no cell added,
  removed or moved and no net rerouted stand in `signoff/pending`. Three attempts, the last at sign-off
  1.6d, are in `runs/eco1.rst`; the cause is that the plan's table compares the released top with itself
  (review row E8). `make eco1-compare-top-def` shows the two DEFs equal and `make eco1-resave-top-def`
  shows the released DEF, written again with the patched partition's LEF, unchanged. The top's release
  runs of release 1.2 fail on that pending item alone ("nothing may be open").
- control mutant 100 of the partition's sign-off draw survives at both grades, since no top-level
  source can make the item it changes (`tb/README.rst`); the mutant check passes at 95%.

The specification's size check takes twice each level's cell estimate as its base (54,000 and 32,000),
so the synthesized counts stay compared with the estimates in the table above; the partition's measured
size stands in the specification as the planned one (`doc/plan.rst`, Sizes).

## Release 1.2

Release 1.2 is ECO 1 on release 1.1's layouts, built and signed off by `make signoff` from commit
a0f8efa (`runs/eco1.rst`). The partition is release 1.1's routed database with the drop flag's cone
replaced, and the top is release 1.1's database with the new partition GDS merged in. Every figure
below is from that clean run. The partition's figures are those of one copy, and the top's power takes
the four copies at the partition run's power.

| figure | release 1.1, 1.0 GHz | release 1.2, 1.0 GHz | release 1.1, 1.1 GHz | release 1.2, 1.1 GHz |
|---|---|---|---|---|
| `rib_partition` setup slack (SS) | +50.7 ps | +50.0 ps | +22.7 ps | +22.0 ps |
| `rib_partition` hold slack | +5.4 ps | +5.6 ps | +5.4 ps | +5.6 ps |
| `rib_partition` power, workload (mW, estimate) | 25.58 | 25.58 | 28.04 | 28.04 |
| `rib_partition` IR drop, functional (%) | 0.133 | 0.133 | 0.147 | 0.147 |
| `rib_partition` points per cycle | 2.664 | 2.664 | 2.664 | 2.664 |
| `rib_partition` placed cells | 35,997 | 36,025 | 35,997 | 36,025 |
| `rib_partition` cell area (um2) | 5,435.2 | 5,437.9 | 5,435.2 | 5,437.9 |
| `rib_partition` verdict | PASS | PASS | PASS | PASS |
| `tarbert_rib` setup slack (SS) | +113.3 ps | +113.3 ps | +22.3 ps | +22.3 ps |
| `tarbert_rib` hold slack | +7.4 ps | +7.4 ps | +7.4 ps | +7.4 ps |
| `tarbert_rib` power, workload (mW, estimate) | 114.00 | 114.01 | 124.88 | 124.90 |
| `tarbert_rib` IR drop, functional (%) | 1.538 | 1.538 | 1.685 | 1.686 |
| `tarbert_rib` points per cycle | 2.664 | 2.664 | 2.664 | 2.664 |
| `tarbert_rib` placed cells | 22,687 | 22,687 | 22,687 | 22,687 |
| `tarbert_rib` cell area (um2) | 3,858.9 | 3,858.9 | 3,858.9 | 3,858.9 |
| `tarbert_rib` verdict | PASS | OPEN | PASS | OPEN |

Its hand-off set (`make eco1-handoff`, in `build/eco1/handoff`) holds for each level the GDS, the
scan-inserted netlist, the LEF, Liberty at the three corners, SPEF, the SDC of each mode and a manifest
that names ECO 1 and its commit; `make eco1-reports` adds the hold and IR reports of both grades.
`signoff run --release` (`make release-eco1`, in the same build) passed at `rib_partition-eco1` and
`rib_partition-eco1-1100mhz`, 30 checks each with the record check, in the clean builds of a0f8efa and
a76107b. At the two tops a release run allows nothing open: in the clean build of a76107b both ended
SIGNOFF FAIL with 29 checks passing and only the frozen check and the goals that read its figures failing
(`runs/eco1.rst`).

## Release 1.1

Release 1.1 is the layout built from commit ba55ddf: one layout per level, closed at 1.1 GHz, signed
off at 1.0 GHz and at the grade by one clean `make signoff` with `--record` (figures committed in
`runs/signoff.csv` at 08ef31e), and by `signoff run --release` at all four configurations on that
build. Its hand-off set, built by `make signoff` and `make handoff` into `build/rib_partition/handoff`
and `build/tarbert_rib/handoff`, holds for each level the GDS (the top's merged with the four
partitions), the scan-inserted netlist, the LEF, Liberty at the slow, typical and fast corners, SPEF
for each corner, the SDC of func, func-1100mhz, shift and capture, a manifest with each file's stage,
commit and sha256, and the hold, IR and scan reports of `make reports`, those of the grade in
`reports/grade-1100mhz`. The release runs and the checksums of the GDS and netlists are in
`runs/release_1_1.rst`, with the earlier attempt at 6d76676 (the same layouts), which stayed open at
`tarbert_rib-1100mhz` on the bench's clocks. Which SDC serves which grade, and the known limits of the
views, are in `doc/integration.rst`.

## Release 1.0

Release 1.0 is the layout of commit 2d4c8ea, signed off at 1.0 GHz by one clean `make signoff` and
`signoff run --release` at both levels (`runs/clean_signoff.rst`, `runs/release_1_0.rst`). Its
hand-off set is rebuilt by `make signoff`, `make handoff` and `make reports` in a checkout of that
commit.

## Building and testing

The test command is `make ci` (run by `.ci/run`; 41 minutes at 22b6444 beside four top sign-off runs and 9.8 minutes at 5628ce5 beside two release runs, 14 of 14 each; 6.6 minutes on an idle machine at 33399c9 before ECO 1). It
runs the reference model's self-test and the check of the committed cases against their generator, the
lock, design, bench, mutant and coverage checks of the sign-off command at the top and the lock, design
and bench checks at the partition, the same lock, design and bench checks at the 1.1 GHz grade, the
patched copy of ECO 1 with its model's self-test, its cases and their comparison with the released ones,
and the lock, design and bench checks of both ECO configurations at both grades, the partition through
synthesis, placement and repair with the placement checks, the equivalence of the placed partition
with the RTL, the floorplan and scan check, and the early sign-off of both levels at both grades. Its last line is `N passed, M failed`.

| command | result |
|---|---|
| `make place-partition` | partition synthesis, floorplan, scan insertion and placement |
| `make finish-partition abstract-partition` | partition clock tree, routing, GDS, LEF and the three timing views |
| `make gds-top` | top synthesis to GDS with the routed partition |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlist and the SDC of each mode (the 1.1 GHz grade's func-1100mhz included) for both levels, with a manifest |
| `make signoff` | release 1.1's levels to GDS and ECO 1 on them, the whole sign-off of the eight configurations and the project's own checks on both releases' layouts (175 minutes on 15 cores from a clean checkout of a0f8efa, beside release runs) |
| `make eco1-source` | the patched copy of the RTL, model and case generator in `build/eco1/source`, with release 1.2's cases |
| `make eco1-partition eco1-top` | ECO 1's stage on the routed partition, its GDS and views, and the top's GDS merged with it |
| `make eco1-partition-paths eco1-picture` | the worst paths through the new gates, and their picture |
| `make eco1-own-checks eco1-compare-lef eco1-compare-views eco1-compare-top-def eco1-resave-top-def` | the own checks on ECO 1's layouts, the comparisons of its partition LEF, views and top DEF with release 1.1's, and the released top DEF written again with the patched partition's LEF |
| `make eco1-handoff eco1-reports` | release 1.2's hand-off set and its hold and IR reports |
| `make release-eco1` | `signoff run --release` at the four ECO configurations |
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
