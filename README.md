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
routed partition is in `runs/partition_layout.png`.

## Current release

The current release is 1.5, which mends a fault in release 1.4's bank arbitration: four lidars of mixed
channel orders aimed at one partition sustained 2.03 points per cycle at some phases of `clk_ingest`,
since first place was chosen every 8 cycles among the inputs whose point was not taken in that cycle,
and the lidar that fell behind was taken in every cycle of the choice (F8, `doc/design_review.rst`).
Every 16 cycles the four inputs are now put in order of the points taken in the frame, fewest first,
and each bank takes the point of the first requesting input in that order; an input that holds no point
is raised to the lowest count among those that hold one. Both levels are laid out anew. The partition's
routed layout now takes a hold repair on its routed wires, and the top's setup ECO checks a register's
hold before it moves its clock (`runs/release_1_5.rst`). One `make signoff SIGNOFF_FLAGS=--record` from
a clean checkout of c3121e3, with an empty build folder and an empty environment, gave SIGNOFF PASS at
`rib_partition`, `rib_partition-1100mhz`, `tarbert_rib` and `tarbert_rib-1100mhz`, and every own check
passed. `signoff run --release` has not been run on this release.

## Targets at release 1.5

Every figure comes from that run: the sign-off of `rib_partition` and `tarbert_rib` (with `-D
grade=-1100mhz` for the grade) and the own checks, unless the row names another run. Every path into
or out of an SRAM or FIFO rests on the kit's typical-only macro views, so slack on those paths is an
estimate, and so are the power and IR figures, which take the specification's memory power. Both
clock columns are the same layout.

| target | specification | 1.0 GHz | 1.1 GHz grade | run |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | partition +34.1 ps; top +101.4 ps; flat across the levels +111.1 ps | partition +6.1 ps; top +10.4 ps; flat +20.1 ps | sign-off; flat timing (own check) |
| hold at SS, TT and FF, every mode | slack >= 0 | partition +12.3 ps; top +5.4 ps; flat +5.4 ps (FF) | partition +12.3 ps; top +5.4 ps; flat +5.4 ps | sign-off; flat timing |
| `clk_core` period | 1.0 ns; the grade 0.909 ns (goal) | 1.0 ns | 0.909 ns at both levels | sign-off's sdc, slack and goals checks |
| throughput, four-lidar replay | >= 2.4 points per cycle | 2.998 (workload); phase_locked 3.076; turning 3.080; aimed_mixed 3.076; lagging 2.991 at each of six phases | 2.731, with `clk_core` at 0.909 ns, `clk_ingest` at 1.333 ns and `clk_test` at 2.5 ns; phase_locked 2.809; turning 2.817; aimed_mixed 2.814; lagging 2.724 to 2.725 | sign-off's bench: workload, phase_locked and lagging runs |
| cells per partition | about 27,000 | 31,624 at synthesis (17% over; the planned size in `doc/plan.rst` is 30,935) | the same netlist | partition sign-off |
| cells at the top | about 16,000 | 15,234 at synthesis | the same | top sign-off |
| bank queue depth | 2 to 8, nearest 27,000 cells reaching 2.4 | 3 (depths 3 to 8 reach 2.4 in every pattern of the study, and the RTL's phase_locked and lagging runs pass at each) | 3 | `runs/bank_queue_depth.rst` |
| SLVT share | <= 28% of cells per level | partition 17.71%, top 12.72% | the same layout | shares (own check) |
| partition utilization | 54% at the routed database | 54.9% (within 2 points), outline 21,682 um2 (goal at most 21,700) | the same | partition sign-off, floorplan check |
| top outline | at most 118,000 um2 (goal) | 117,913 um2 | the same | top sign-off |
| channels between partitions | <= 10 um | 9.960 um | the same | floorplan check of the top |
| scan chains | 8 balanced per partition, 4 at the top | 741 to 742 flops per partition chain, 1,516 to 1,517 at the top, 6 lockup latches | the same | scan shift of all 36 chains, floorplan checks |
| routing layers | partition M1-M6, top M1-M7, M8-M9 power | as specified; DRC and LVS pass at both levels | the same | sign-off |
| hold buffers | < 8% of cell area per level and mode | partition 2.31%; top 6.13% (5.76% in func) | the same | shares (own check) |
| static IR drop, functional | 0.48% partition, 1.92% top at the workload's power (0.6% and 2.4% at 1.25 times) | partition 0.194%, top 1.571% | partition 0.213%, top 1.704% | sign-off's ir check |
| static IR drop, shift at 1.25 times its power | 0.6% partition, 2.4% top | partition 0.119%, top 0.677% | the same, since shift is the same | shift IR (own check) |
| power, functional workload |  | partition 26.14 mW, top 116.34 mW with the partitions (estimates) | partition 28.34 mW, top 126.07 mW (estimates) | sign-off's power check |
| port-register clock arrival | within 5% of the period or 30 ps of the mean | partition ports within 4.8 ps of the mean at SS; the top's `clk_core` port registers within 8.0 ps, and within 14.9 ps in shift (sign-off) | the same layout | port clocks (own check); sign-off's clocks check |
| port budgets | ingest 600 ps, readout 450 ps, scan 4 ns, partition ports 70% outside | in every mode's SDC; sdc, constrained and exceptions pass at both levels | the same; partition ports 637 ps outside at 909 ps | sign-off |
| coverage | >= 90% of lines and branches | top 99.7% of lines, 99.0% of branches; partition 100% and 98.6% | the same | sign-off |
| mutants | at least 85% of all and 70% of control mutants caught | top 29 of 30 and 19 of 20; partition 30 of 30 and 20 of 20 | top 29 of 30 and 19 of 20; partition 29 of 30 and 20 of 20 | sign-off (see Open) |

## Releases

| release | commit | what changed | run record |
|---|---|---|---|
| 1.0 | 2d4c8ea | first layout of both levels, signed off at 1.0 GHz | `runs/clean_signoff.rst`, `runs/release_1_0.rst` |
| 1.1 | ba55ddf | both levels closed at 1.1 GHz, signed off at 1.0 GHz and at the 1.1 GHz grade | `runs/release_1_1.rst` |
| 1.2 | 9a250d2 | ECO 1: points in the vehicle's body footprint dropped; 35 gates added and 7 removed in the routed partition, the top's database kept | `runs/eco1.rst` |
| 1.3 | f356fc9 | five port faults mended (ingest reset's clocked copies, bank arbitration by input number with a bounded wait, reset status registers, `readout_tvalid` at the reset, assertion history); both levels laid out anew from sources that hold the body cut; a setup ECO of the routed top at the grade | `runs/release_1_3.rst`, `runs/top_setup_eco.rst` |
| 1.4 | 2e07371 | two faults of release 1.3's fixes mended (the ingest ports also closed by the clocked copy of the ingest reset, first place in the bank arbitration to the input with the fewest points taken); both levels laid out anew | `runs/release_1_4.rst` |
| 1.5 | c3121e3 | the bank arbitration's first place replaced by an order of the inputs by points taken, renewed every 16 cycles; the partition's hold repaired on its routed wires; both levels laid out anew | `runs/release_1_5.rst` |

`make signoff` builds release 1.5 and signs off its four configurations. Earlier releases are rebuilt in
a checkout of their commits: ECO 1's patches, make files and sign-off configurations (`eco/`,
`flow/rib_partition/eco.mk`, `flow/tarbert_rib/eco1.mk`, `scripts/eco1.mk`, `signoff/*-eco1.toml`,
`designs/*-eco1*.json`) stay in the tree, outside the build and the landing check, and run at 9a250d2.
How each release was built, and the landing check's times, are in `runs/releases.rst`; every run that
decided something is in `runs/README.rst`.

## What is closed and what is open

Closed: the specification with its review table (`doc/`), the two protocol models, the bit-exact
reference model and its cases, the RTL, the self-checking testbench with a run or check for each of
F1 to F5 that fails on release 1.2's RTL, for F6 and F7 on release 1.3's, and for F8 on release 1.4's
at 1.0 GHz, the constraints of every level and mode at both grades, both layouts with the partition's
routed hold repair and the top's setup and hold ECOs, the scan, clock, power and timing closure, the
hand-off views, the sign-off of both levels at both grades in one clean run, and every own check.

Open:
- `signoff run --release` has not been run on release 1.5. `make reports` ran in the record run's build
  and passed.
- The lagging run fails on release 1.4's RTL at 1.0 GHz only. At the grade that RTL passes it (2.712
  to 2.714), since a 0.909 ns `clk_core` has no short common period with `clk_ingest`. Only the lagging
  run drives `clk_ingest` at exactly 750 MHz; the other rate replays keep the clock source's 1.333 ns,
  whose phase drifts against `clk_core` within a replay.
- Survivors of the release run's mutant draws (`tb/README.rst`, Mutants at the release), none of which
  changes an image:
  - partition mutant 1 at the grade (input 2 of bank 0 ignores an urgent input), which the same draw
    at 1.0 GHz caught; why bank_wait_bank0 shows no double grant under it at the grade was not traced;
  - top mutant 5, the raise of a count inverted in partition 1, and top control mutant 112, the order
    period counter of partition 3 stuck so that the order is never renewed. No replay aims four lidars
    at partition 1 or 3, and the replays that reach them stay above 2.4 under either fault.
- The top's hold repair at global route met 573 hold misses (worst -69.2 ps, at the readout ring's
  registers) against 41 at release 1.4, and inserted 2,990 hold buffers against 1,184. The top's
  hold-buffer share is 6.13% (limit 8%, 2.90% at release 1.4). The cause was not traced.
- The partition's setup at the grade is +6.1 ps (+21.0 ps at release 1.4), on port paths from
  `beat_data` into the input buffer, which also carry hold buffers.
- The twelve bench runs take 44 to 47 s together, above the 40 s past which sign-off warns that its
  gate-level simulation and mutant checks slow down.
- The short ingest reset pulses start 0.15 ns after a `clk_ingest` edge at the earliest, since the bench
  keeps every reset edge 0.1 ns from every clock edge. A scratch bench once printed `ingestN_tready is 1
  while a reset is asserted` at 1.1 GHz; it was not reproduced, and its cause was not found.
- The bank wait bound is checked by flooding bank 5 of partition 2 (lane 3 waiting) and banks 7 and 0 of
  partition 0 (lanes 2 and 3 waiting), each waiting lane led in ahead in count. A fault in another
  bank's grant, or in the wait count of input 0 or 1, may survive another draw of mutants. The bound of
  90 beats rests on the 64 beats that the bench's README derives from the design specification's stage
  table, which the interface specification does not state.
- The check of `tready` after a reset catches a one-cycle fault only at some release phases, and the
  48-cycle first-beat bound is checked on the frame_end case alone, where it held with 0.03 cycles to
  spare at the grade.
- Slack on macro paths, power and IR rest on typical-only SRAM and FIFO views, so they are estimates.
- The specification's size check takes twice each level's estimate as its base (54,000 and 32,000
  cells), so the synthesized counts are compared with the estimates in the table above by hand.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the reference model's self-test and the
check of the committed cases, the lock, design, bench, mutant and coverage checks of the sign-off
command at both levels and grades, the unit bench of the transform, the partition through placement
with its checks and equivalence, the synthesized top with the reset-path check, and the early sign-off
of both levels at both grades. Its last line is `N passed, M failed`.

| command | result |
|---|---|
| `make signoff SIGNOFF_FLAGS=--record` | both layouts from the sources, the four sign-off runs and the own checks (about three hours on 15 cores) |
| `make release` | `signoff run --release` at the four configurations, after `make signoff` |
| `make handoff reports` | the hand-off set and its hold and IR reports in each level's `handoff` folder |
| `make place-partition`, `make finish-partition abstract-partition`, `make gds-top` | the layout stages |
| `make measure measure-views scan-partition scan-top xcheck-rtl xcheck-netlist reset-paths` | the own checks |
| `make unit-transform` | the unit bench of the transform (`tb/README.rst`) |
| `make model` | the Murphi models of the frame protocol and the bank pipeline (outside CI) |
| `python3 model/queue_study.py --workload tests/cases/workload --output runs/queue_study.rst` | the bank queue depth study (about 17 minutes with four processes) |
| `make ci` | the landing check |

Needed on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator 5, Python 3.11, Debian's rumur for `make
model`, and the design tools that `tools/README.rst` lists with their versions and steps. About 47 GB
of memory serves `make signoff`, which runs up to four sign-off runs at once, and its build folder takes
about 20 GB. `build/` holds every result and is rebuilt by `make` from the committed files.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file; `rib_pkg.sv` holds the parameters |
| `eco/` | the patches of ECO 1, which run at 9a250d2 |
| `models/` | simulation models of the SRAM, the FIFO macro and the two kit cells the RTL instantiates |
| `model/` | reference model, queue study, Murphi models |
| `tb/`, `tests/` | testbench; cases and their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock tree, routing, ECO and hand-off scripts of each level |
| `tools/` | synthesis script, tool settings, equivalence job, the four-state check's runner |
| `signoff/`, `designs/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records, releases, sign-off figures (`signoff.csv`) and layout pictures |
