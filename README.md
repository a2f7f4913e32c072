# Tarbert-RIB

Tarbert-RIB bins the points of four lidars into one range image of 512 columns by 64 rows. Each
lidar streams points, per-sweep transforms and frame markers over its own 64-bit AXI4-Stream port at
750 MHz. Every point is rotated and translated into the vehicle frame, turned into azimuth,
elevation and range by two pipelined CORDICs, and written into the cell it falls in, where the nearer
return is kept. Points in the vehicle's own body footprint are dropped and counted. When all four
lidars have closed a frame, the image leaves at 256 bits per cycle. The block is built in ASAP7 at
1.0 GHz, and as a 1.1 GHz grade on the same layout, as four copies of the hardened partition
`rib_partition` (eight 256 x 64 SRAM banks each) around the top level `tarbert_rib` (four 128 x 64
FIFO macros, the point crossbar, frame control, readout and the staggered shift clocks of the scan
test).

![routed top level](runs/tarbert_rib_layout.png)

The routed top: partitions P0 to P3 in a 2x2 array around the 50 um spine, ingest pins on the west
edge, readout on the east, test and clock pins on the south, the keep-out north of the centre. The
routed partition is in `runs/partition_layout.png`, and the ECO's new gates in
`runs/rib_partition_eco1_cells.png`.

## Current release

The current release is 1.2, ECO 1 (the vehicle-body cut) on release 1.1's routed layouts, signed off at
commit 9a250d2. One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of that commit, with an
empty build folder and an empty environment, gave SIGNOFF PASS at all eight configurations (release
1.1's four and release 1.2's four), passed all nine own checks of each release and the comparisons of
the ECO's LEF, views and top DEF with the release's, ended with status 0 and left `runs/signoff.csv`
unchanged. `signoff run --release` passed at release 1.2's four configurations in the same build, and
`make eco1-reports` rebuilt the hand-off reports there, with the manifests naming 9a250d2
(`runs/eco1.rst`, Release run at 9a250d2).

## Targets at release 1.2

Every figure comes from the clean run of 9a250d2: the sign-off of `rib_partition-eco1` and
`tarbert_rib-eco1` (with `-D grade=-1100mhz` for the grade) and the own checks on the ECO's layouts
(`make eco1-own-checks`), unless the row names another run (`runs/eco1.rst`, Release run at 9a250d2).
Every path into or out of an SRAM or FIFO rests on the kit's typical-only macro views, so slack on
those paths is an estimate, and so are the power and IR figures, which take the specification's memory
power. Both clock columns are the same layout.

| target | specification | 1.0 GHz | 1.1 GHz grade | run |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | partition +50.0 ps; top +113.3 ps; flat across the levels +120.5 ps | partition +22.0 ps; top +22.3 ps; flat +29.5 ps | sign-off; flat timing (own check) |
| hold at SS, TT and FF, every mode | slack >= 0 | partition +5.6 ps; top +7.4 ps (FF); flat +7.4 ps (FF) | the same | sign-off; flat timing |
| `clk_core` period | 1.0 ns; the grade 0.909 ns (goal) | 1.0 ns | 0.909 ns, goal met at both levels | sign-off's sdc and goals checks |
| throughput, four-lidar replay | >= 2.4 points per cycle | 2.664 | 2.664, with `clk_core` at 0.909 ns, `clk_ingest` at 1.333 ns and `clk_test` at 2.5 ns | sign-off's bench, workload run |
| cells per partition | about 27,000 | 31,268 at synthesis of the patched RTL (16% over; release 1.1: 30,935, the planned size in `doc/plan.rst`) | the same netlist | partition sign-off |
| cells at the top | about 16,000 | 15,627 at synthesis of the patched sources (release 1.1: 15,119; the layout keeps that netlist) | the same | top sign-off |
| bank queue depth | 2 to 8, nearest 27,000 cells reaching 2.4 | 3 | 3 | `runs/bank_queue_depth.rst` |
| SLVT share | <= 28% of cells per level | partition 17.46%, top 10.27% | the same layout | shares (own check) |
| partition utilization | 54% at the routed database | 54.6% (within 2 points), outline 21,682 um2 (goal at most 21,700) | the same | partition sign-off, floorplan check |
| top outline | at most 118,000 um2 (goal) | 117,913 um2 | the same | top sign-off |
| channels between partitions | <= 10 um | 9.960 um | the same | floorplan check of the top |
| scan chains | 8 balanced per partition, 4 at the top | 733 to 734 flops per partition chain, 1,515 to 1,516 at the top, 6 lockup latches | the same | scan shift of all 36 chains, floorplan checks |
| routing layers | partition M1-M6, top M1-M7, M8-M9 power | as specified; DRC and LVS pass at both levels | the same | sign-off |
| hold buffers | < 8% of cell area per level and mode | partition 3.10%; top 2.77% (2.37% in func) | the same | shares (own check) |
| static IR drop, functional | 0.48% partition, 1.92% top at the workload's power (0.6% and 2.4% at 1.25 times) | partition 0.133%, top 1.538%; together at 1.25 times 1.671% | partition 0.147%, top 1.686%; together at 1.25 times 1.832% | sign-off's ir check; `make eco1-reports` |
| static IR drop, shift at 1.25 times its power | 0.6% partition, 2.4% top | partition 0.106%, top 0.669% | the same, since shift is unchanged | shift IR (own check) |
| power, functional workload | | partition 25.58 mW, top 114.01 mW with the partitions (estimates) | partition 28.04 mW, top 124.90 mW (estimates) | sign-off's power check |
| port-register clock arrival | within 5% of the period or 30 ps of the mean | 26.4 ps from the mean at SS (limit 50 ps) | 26.4 ps (limit 45 ps) | port clocks (own check) |
| port budgets | ingest 600 ps, readout 450 ps, scan 4 ns, partition ports 70% outside | in every mode's SDC; sdc, constrained and exceptions pass at both levels | the same; partition ports 637 ps outside at 909 ps | sign-off |
| coverage | >= 90% of lines and branches | 99.7% of lines, 98.9% of branches | the same | top sign-off |
| mutants | at least 85% of all and 70% of control mutants caught | top 30 of 30 and 20 of 20; partition 30 of 30 and 19 of 20 | the same | sign-off |

## Releases

| release | commit | what changed | run record |
|---|---|---|---|
| 1.0 | 2d4c8ea | first layout of both levels, signed off at 1.0 GHz | `runs/clean_signoff.rst`, `runs/release_1_0.rst` |
| 1.1 | ba55ddf | both levels closed at 1.1 GHz, signed off at 1.0 GHz and at the 1.1 GHz grade | `runs/release_1_1.rst` |
| 1.2 | 9a250d2 | ECO 1: points in the vehicle's body footprint dropped; 35 gates added and 7 removed in the routed partition, the top's database kept | `runs/eco1.rst` |

`make signoff` rebuilds releases 1.1 and 1.2 and signs off their eight configurations; release 1.0 is
rebuilt in a checkout of its commit. How each release was built, and the landing check's times, are in
`runs/releases.rst`; every run that decided something is in `runs/README.rst`.

## What is closed and what is open

Closed: the specification with its review table (`doc/`), the two protocol models, the bit-exact
reference model and its cases, the RTL, the self-checking testbench, the constraints of every level and
mode at both grades, both layouts, the scan, clock, power and timing closure, the hand-off views and
reports, ECO 1 at both levels with a unit bench of its transform (`tb/README.rst`), the sign-off of all
eight configurations in one clean run with every own check of both releases passing, and the release
runs of release 1.2's four.

Open:
- Control mutant 100 of the partition's sign-off draw survives at both grades (the mutant check passes
  at 95% against 70%): it needs a marker item with other bits set, which the interface rules out
  (`doc/interface.rst`, item bit 26), so no top-level source makes it (`tb/README.rst`).
- Slack on macro paths, power and IR rest on typical-only SRAM and FIFO views, so they are estimates.
- The specification's size check takes twice each level's estimate as its base (54,000 and 32,000
  cells), so the synthesized counts are compared with the estimates in the table above by hand.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the reference model's self-test and the
check of the committed cases, the lock, design, bench, mutant and coverage checks of the sign-off
command at both levels and grades and at ECO 1's configurations, the patched copy of ECO 1 with its
cases and the unit bench of its transform, the partition through placement with its checks and equivalence, and the early sign-off of both
levels at both grades. Its last line is `N passed, M failed`.

| command | result |
|---|---|
| `make signoff SIGNOFF_FLAGS=--record` | releases 1.1 and 1.2 from the sources: both layouts, the ECO, the eight sign-off runs and the own checks of both releases (three to five hours on 15 cores) |
| `make release-eco1` | `signoff run --release` at release 1.2's four configurations, after `make signoff` |
| `make eco1-handoff eco1-reports` | release 1.2's hand-off set in `build/eco1/handoff`, with its hold and IR reports |
| `make handoff reports` | release 1.1's hand-off set and reports in each level's `handoff` folder |
| `make place-partition`, `make finish-partition abstract-partition`, `make gds-top` | the layout stages of release 1.1 |
| `make eco1-unit-transform` | the unit bench of ECO 1's transform on the patched copy (`tb/README.rst`) |
| `make eco1-source`, `make eco1-partition eco1-top` | ECO 1's patched copy and cases, its stage on the routed partition and the top's GDS merged with it |
| `make eco1-own-checks eco1-compare-lef eco1-compare-views eco1-compare-top-def` | the own checks on ECO 1's layouts, the comparison of its partition LEF and views with release 1.1's, and the build's confirmation that the top's DEF is the released one |
| `make measure measure-views scan-partition scan-top xcheck-rtl xcheck-netlist` | release 1.1's own checks |
| `make model` | the Murphi models of the frame protocol and the bank pipeline (outside CI) |
| `make ci` | the landing check |

Needed on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator 5, Python 3.11, Debian's rumur for `make
model`, and the design tools that `tools/README.rst` lists with their versions and steps. About 47 GB
of memory serves `make signoff`, which runs up to four sign-off runs at once, and its build folder takes
about 32 GB. `build/` holds every result and is rebuilt by `make` from the committed files.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file; `rib_pkg.sv` holds the parameters |
| `eco/` | the patches of ECO 1 |
| `models/` | simulation models of the SRAM, the FIFO macro and the two kit cells the RTL instantiates |
| `model/` | reference model, queue study, Murphi models |
| `tb/`, `tests/` | testbench; cases and their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock tree, routing, ECO and hand-off scripts of each level |
| `tools/` | synthesis script, tool settings, equivalence job, the four-state check's runner |
| `signoff/`, `designs/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records, releases, sign-off figures (`signoff.csv`) and layout pictures |
