Release 1.1: the 1.1 GHz grade
==============================

Release 1.1 is the layout built from commit ba55ddf: one layout per level, closed at 1.1 GHz
(``clk_core`` at 909 ps) and signed off at the specification's 1.0 GHz and at the grade. How the grade
was closed is in *The 1.1 GHz grade: causes*. The layouts are those of the earlier attempt at 6d76676
(below), which stayed open at ``tarbert_rib-1100mhz`` on the bench's clocks. Between the two, only the
testbench's clock setup changed (5bac4c4, *Testbench clocks before and after*) and the stand-ins for
the grade's bench and IR left the repository (7811bcf).

Clean sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of ba55ddf with an empty build folder
and an empty home, in 73 minutes on 15 cores, its first ten minutes beside a landing check of the same
commit (12 passed). It built both levels to GDS, the top's ECO included, ran the four sign-off
configurations and the project's own checks, and exited 0. Its ``runs/signoff.csv`` is committed in
08ef31e. The layouts equal those of 6d76676 (same DEF sha256: partition 89120598306b, top
b9dd75d61bd9), and so does each netlist.

::

  SIGNOFF PASS rib_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rib_partition-1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tarbert_rib-1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tarbert_rib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Nothing stands in a pending list. At ``tarbert_rib-1100mhz`` the four items that were open at 6d76676
now pass (from ``build/signoff/tarbert_rib-1100mhz/report.json``)::

  bench  clock/clk_core    period_ns is 0.909; the runs applied 0.909 ns
  bench  clock/clk_ingest  period_ns is 1.333; the runs applied 1.333 ns
  bench  clock/clk_test    period_ns is 2.5; the runs applied 2.5 ns
  power  total             124.9 mW on the run test=workload, mode func, corner TT
  power  period/clk_ingest the workload test=workload runs clk_ingest at 1.333 ns, and the mode func
                           signs it off at 1.333 ns
  ir     drop/VDD          1.6854 % (at most 1.92), 11.8 mV at u_partition3 (288.096, 81.288)
  ir     drop/VSS          1.4729 % (at most 1.92), 10.3 mV at u_partition0 (86.032, 233.52)

All ten bench runs pass there, with a workload of 2.664 points per cycle. The power check counts each
``rib_partition`` with the 28.04 mW of its own grade run. Against the committed figures of 6d76676,
``runs/signoff.csv`` changes in two rows: ``tarbert_rib-1100mhz,power_mw`` is new (124.882), and
``rib_partition-1100mhz,power_mw`` moves from 28.0228 to 28.0353 mW, since the partition's workload,
which runs in the top's testbench, now has ``clk_ingest`` at 1.333 ns as well. Every other figure is
unchanged. The top's functional drop at the grade is 2.107% at 1.25 times the workload's power, against
the 2.4% share.

Own checks
----------

Every own check ran in the same checkout and passed (``make -k`` exit 0). Their figures equal those of
6d76676, as the layouts do.

=====================================  =================================================================
check                                  result
=====================================  =================================================================
flat timing, 4 modes x SS, TT, FF      setup +121.27 ps (func SS), +30.27 ps (func-1100mhz SS); hold
                                       +7.38 ps at FF in every mode; worst boundary path +46.55 ps at the
                                       grade
shares                                 SLVT 17.47% (partition) and 10.27% (top) of cells; hold cells
                                       3.10% and 2.77% of cell area (2.37% at the top in func)
port-register clocks                   PASS; 26.43 ps from the mean at SS in func (limit 50 ps) and
                                       func-1100mhz (limit 45 ps)
shift IR at 1.25 times                 partition 0.100% VDD and 0.106% VSS, top 0.669% VDD and 0.589% VSS
                                       (limits 0.6% and 2.4%)
top views against flat timing          within 0.67 ps at six ports and three corners (limit 10 ps)
scan shift                             all 36 chains (SCAN PASS at both levels); 733 to 734 flops a
                                       partition chain, 1,515 to 1,516 a top chain, 6 lockup latches
four-state check                       RTL and netlists: XCHECK PASS
floorplan checks                       partition 11 of 11 (utilization 54.5%), top 23 of 23 (channel
                                       9.960 um)
=====================================  =================================================================

Results at the release
----------------------

===============================  ===============  ===============  ===============  ================
figure                           partition 1.0    partition 1.1    top 1.0          top 1.1
===============================  ===============  ===============  ===============  ================
setup, func SS                   +50.7 ps         +22.7 ps         +113.3 ps        +22.3 ps
hold, worst mode and corner      +5.4 ps (FF)     +5.4 ps (FF)     +7.4 ps (FF)     +7.4 ps (FF)
workload power (estimate)        25.6 mW          28.0 mW          114.0 mW         124.9 mW
static IR drop, functional       0.133%           0.147%           1.538%           1.685%
workload, points per cycle       2.664            2.664            2.664            2.664
cells at synthesis               30,935           30,935           15,119           15,119
die area                         21,682 um2       21,682 um2       117,913 um2      117,913 um2
===============================  ===============  ===============  ===============  ================

Every figure is sign-off's own. The functional IR drops are at the workload's power against 0.48% and
1.92%. Every IR and power figure and every slack through a memory pin is an estimate, since the memory
views are typical only.

Hand-off and reports
--------------------

In the same checkout, brought forward to 08ef31e (the recorded figures alone differ from ba55ddf),
``make handoff`` found both hand-off folders up to date from the sign-off build, and ``make reports
REPORTS_SIGNOFF_COMMIT=ba55ddf`` wrote the hold, IR and scan reports of 1.0 GHz into ``reports/``
and those of the grade into ``reports/grade-1100mhz/``, and passed. The grade top's functional IR
report now quotes sign-off's own ir check of ``tarbert_rib-1100mhz``. The top's drop maps are in this
folder (``tarbert_rib_ir_func.png``, ``tarbert_rib_ir_func_1100mhz.png``, ``tarbert_rib_ir_shift.png``).

=========================  ================================================================  ==========
file                       sha256 (first 16 characters)                                      bytes
=========================  ================================================================  ==========
``rib_partition.gds``      c52d65cbc95c6346                                                  54,567,260
``rib_partition.v``        de3707afe7b4306a                                                  7,524,434
``tarbert_rib.gds``        b9e2509510bb5591                                                  99,036,320
``tarbert_rib.v``          421611310d2e1f91                                                  4,675,653
=========================  ================================================================  ==========

The netlists are byte for byte those of 6d76676. The GDS files have the same sizes and other
checksums: each GDS header carries the time it was written (2026-12-23 09:08:49 for the partition,
09:15:52 for the top). No other comparison of the GDS files was made; the DEFs they were written from
are equal.

Excerpt of ``reports/grade-1100mhz/ir_func.rst`` of the top::

  rail  drop     of 0.7 V  limit  share  worst node (x, y in um)         sign-off
  VDD   11.8 mV  1.6854%   1.92%  2.4%   u_partition3 (288.096, 81.288)  pass
  VSS   10.3 mV  1.4729%   1.92%  2.4%   u_partition0 (86.032, 233.520)  pass
  partition and top together: VDD 1.8320%, VSS 1.6190%, limit 2.40%

Excerpt of ``reports/grade-1100mhz/hold_func.rst`` of the top (sign-off, the level alone)::

  SS  +16.72  hold  u_readout.beat_index_q[4]$_DFFE_PP_/QN  u_crossbar...u_voq.gen_entry[0].entry_q[22]$_DFF_P_/SI
  FF  +7.38   hold  u_readout.out_data_q[161]$_DFFE_PP_/QN  u_readout.out_data_q[86]$_DFFE_PP_/SI

Release runs
------------

``signoff run --release`` ran for the four configurations in the same checkout at 08ef31e, on 4
threads each and side by side, with ``make reports`` beside them: 27 minutes at each partition
configuration, 46 at each top. With ``--release`` nothing may stand open, and the record check compares
every main figure with ``runs/signoff.csv``; it passed at every configuration (17 of 17 items at
``tarbert_rib-1100mhz``), so the figures equal the clean run's.

::

  SIGNOFF PASS rib_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rib_partition-1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tarbert_rib: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tarbert_rib-1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is therefore signed off at both levels at 1.0 GHz and at the 1.1 GHz grade. It leaves one
item listed: control mutant 100 of the partition's draw survives at both grades (95% against 70%),
as ``tb/README.rst`` describes.

Earlier attempt at 6d76676, open on the bench's clocks
------------------------------------------------------

The first clean sign-off of these layouts, at 6d76676, is kept here as run. It stayed open at
``tarbert_rib-1100mhz`` because the bench then set ``clk_ingest`` and ``clk_test`` from
``clk_core``'s period. The stand-ins it names (``signoff/pending``, ``make grade-bench``, ``make
measure-grade-ir``) left the repository in 7811bcf.

Clean sign-off at 6d76676
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 6d76676 with an empty build folder,
in 87 minutes on 15 cores, beside a landing check of the same commit. It built both levels to GDS,
the top's ECO included, ran the four sign-off configurations and the project's own checks, and wrote
``runs/signoff.csv`` (committed in bf1f676). The layouts equal those of the step-by-step build in
which the grade was closed (same DEF sha256: partition 89120598306b, top b9dd75d61bd9).

::

  SIGNOFF PASS rib_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rib_partition-1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tarbert_rib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN tarbert_rib-1100mhz (not signed off): 26 passed; open: bench, power, ir; not applicable: frozen, antenna, rebuilt, faults, record

At ``tarbert_rib-1100mhz`` only the four items of ``signoff/pending`` fail: the bench's
``clock/clk_ingest`` (the runs applied 1.212 ns) and ``clock/clk_test`` (2.273 ns), the power
check's ``period/clk_ingest``, and the ir check's ``run``, which needs the power check's figure. The
locked testbench sets ``clk_ingest`` and ``clk_test`` to 1.333 and 2.5 times ``clk_core``'s period and
is not edited for the grade. Every other check passed there, among them slack in every mode and corner,
clocks, sdc, DRC, LVS, mutants, coverage, gatesim, equivalence, levels and the goals (period
0.909 ns, 2.664 points per cycle, 117,913 um2).

Every own check ran in the same checkout and passed, with two steps that the commit of the run did not
yet hold:

- The shares check failed in the run: with the typical corner newly added to flat timing, the kit's
  typical libraries gave the partition 0.013 um2 less cell area than the slow ones, and the check
  compared areas exactly. Fixed in 81e7d65 (counts equal, areas to 0.01%), it was judged again on the
  same sessions and passed.
- The grade's functional IR of the top (``make measure-grade-ir``, a98e431), which stands in for the
  grade top's ir check, ran after the sign-off on its power table and passed.

Own checks at 6d76676
~~~~~~~~~~~~~~~~~~~~~

=====================================  =================================================================
check                                  result
=====================================  =================================================================
flat timing, 4 modes x SS, TT, FF      setup +121.27 ps (func SS), +30.27 ps (func-1100mhz SS); hold
                                       +7.38 ps at FF in every mode; worst boundary path +46.55 ps at the
                                       grade
shares                                 SLVT 17.47% (partition) and 10.27% (top) of cells; hold cells
                                       3.10% and 2.77% of cell area (2.37% at the top in func)
port-register clocks                   26.43 ps from the mean at SS in func (limit 50 ps) and
                                       func-1100mhz (limit 45 ps); 66.5 ps in shift (limit 500 ps)
shift IR at 1.25 times                 partition 0.106%, top 0.669% (limits 0.6% and 2.4%), SRAMs at the
                                       grade's idle 0.11 mW
grade functional IR of the top         VDD 2.098%, VSS 1.854% at 1.25 times 124.9 mW (limit 2.4%)
top views against flat timing          within 0.67 ps at six ports and three corners (limit 10 ps)
scan shift                             all 36 chains (SCAN PASS); 1,515 to 1,516 flops a top chain,
                                       6 lockup latches
four-state check                       RTL and netlists: XCHECK PASS
floorplan checks                       partition 11 of 11 (utilization 54.5%), top 23 of 23
bench at the grade's clocks            ``make grade-bench``: 10 of 10 runs at 0.909, 1.333 and 2.5 ns,
                                       2.664 points per cycle
=====================================  =================================================================

Results at 6d76676
~~~~~~~~~~~~~~~~~~

===============================  ===============  ===============  ===============  ================
figure                           partition 1.0    partition 1.1    top 1.0          top 1.1
===============================  ===============  ===============  ===============  ================
setup, func SS                   +50.7 ps         +22.7 ps         +113.3 ps        +22.3 ps
hold, worst mode and corner      +5.4 ps (FF)     +5.4 ps (FF)     +7.4 ps (FF)     +7.4 ps (FF)
workload power (estimate)        25.6 mW          28.0 mW          114.0 mW         124.9 mW (open)
static IR drop, functional       0.133%           0.147%           1.538%           1.679% (own)
cells at synthesis               30,935           30,935           15,119           15,119
die area                         21,682 um2       21,682 um2       117,913 um2      117,913 um2
===============================  ===============  ===============  ===============  ================

The functional IR drops are at the workload's power against 0.48% and 1.92%; the top's at the grade is
the own check's 2.098% at 1.25 times, divided by 1.25. The grade's power at the top comes from a
workload whose ``clk_ingest`` runs 10% fast, so it overstates the ingest side. Every IR figure and
every slack through a memory pin is an estimate, since the memory views are typical only.

Hand-off and reports at 6d76676
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same checkout, brought forward to bf1f676 (the recorded figures, measure and report scripts,
the hand-off list; no source, constraint, configuration or flow stage of the layouts differs from
6d76676), ``make handoff`` wrote both hand-off folders, which now hold the grade's functional SDC
(``rib_partition_func-1100mhz.sdc``, ``tarbert_rib_func-1100mhz.sdc``) beside func, shift and capture.
At e8939c8, ``make reports REPORTS_SIGNOFF_COMMIT=6d76676`` wrote the hold, IR and scan reports of
1.0 GHz into ``reports/`` and those of the grade into ``reports/grade-1100mhz/``, and passed. The
grade's functional IR report of the top quotes the own check and says that sign-off's could not run.
The top's drop maps are in this folder (``tarbert_rib_ir_func.png``, ``tarbert_rib_ir_func_1100mhz.png``,
``tarbert_rib_ir_shift.png``).

=========================  ================================================================  ==========
file                       sha256 (first 16 characters)                                      bytes
=========================  ================================================================  ==========
``rib_partition.gds``      caf21c9906ff4500                                                  54,567,260
``rib_partition.v``        de3707afe7b4306a                                                  7,524,434
``tarbert_rib.gds``        1e8558bb889d6588                                                  99,036,320
``tarbert_rib.v``          421611310d2e1f91                                                  4,675,653
=========================  ================================================================  ==========

Excerpt of ``reports/grade-1100mhz/ir_func.rst`` of the top::

  rail  drop     of 0.7 V  limit  share  worst node (x, y in um)         sign-off
  VDD   11.8 mV  1.6787%   1.92%  2.4%   u_partition3 (288.096, 81.288)  own check
  VSS   10.4 mV  1.4833%   1.92%  2.4%   u_partition0 (86.032, 233.520)  own check
  func VDD: partition and top together 1.8253%, limit 2.40%

Excerpt of ``reports/grade-1100mhz/hold_func.rst`` of the top (sign-off, the level alone)::

  SS  +16.72  hold  u_readout.beat_index_q[4]$_DFFE_PP_/QN  u_crossbar...u_voq.gen_entry[0].entry_q[22]$_DFF_P_/SI
  FF  +7.38   hold  u_readout.out_data_q[161]$_DFFE_PP_/QN  u_readout.out_data_q[86]$_DFFE_PP_/SI

Release runs at 6d76676
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran for the four configurations in the same checkout at bf1f676, on 4
threads each and side by side (about 55 minutes beside a landing check). With ``--release`` nothing
may stand open, and the record check compares every main figure with ``runs/signoff.csv``; at every
configuration it passed, so the figures equal the clean run's.

::

  SIGNOFF PASS rib_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rib_partition-1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tarbert_rib: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL tarbert_rib-1100mhz (not signed off): 27 passed; failed: bench, power, ir; not applicable: frozen, antenna, rebuilt, faults

``tarbert_rib-1100mhz`` fails its release run on the same four items that ``signoff/pending`` lists,
which a release may not leave open: the bench's ``clock/clk_ingest`` and ``clock/clk_test``, the power
check's ``period/clk_ingest`` and the ir check, for the reason given above. Every other check of it
passed, the record among them. Release 1.1 therefore goes out signed off at 1.0 GHz at both levels and
at the grade at the partition; at the grade's top it rests on sign-off's other 27 checks and on the
two own checks that stand in (``make grade-bench`` and ``make measure-grade-ir``).
