Partition clock tree and routing
================================

The first full pass of ``rib_partition`` from placement to GDS runs as ``make finish-partition``
(clock tree, global route, detailed route, filler cells, final report and GDS), with the stage
settings in ``flow/rib_partition/route.mk``. ``make abstract-partition`` writes the LEF and the
three Liberty views from the routed database, one corner a session, and ``make handoff-partition``
collects the hand-off views in ``build/rib_partition/handoff/``. From placement to the views the
flow takes about a minute and a half on six threads.

Clock tree
----------

The tree is built to a plan: trunk on M5 and M6, BUFx16f at the root and BUFx4f to BUFx12f below it
sized by load, leaves of at most 16 registers within 16 um, skew bounded at 25 ps and register pin
slew at 45 ps at SS. Clock gates are copied down to the leaves, so that every gated register sits
one gate below the same depth of tree as an ungated one. The banks leave the tree builder and are
hung on the finished register tree, each on a BUFx12f fed from the nearest ungated net one stage
above the leaf drivers and placed half way to the bank. A bank is thus clocked with the leaf
drivers, about one stage ahead of its registers, which spares hold buffers on its inputs and costs
only read-path slack, of which it has over 600 ps.

With these settings the tree still spread by 90 ps and left 970 register clock pins over 60 ps of
slew at SS. The leaf nets of the lane spanned up to 32 x 41 um with their buffer 70 um from the
registers::

   clknet_leaf_23_u_lane_u_transform__00748_  driver (106, 96)  loads (142..148, 132..140)
   wire 16.3 fF, 25.7 ps, slew 13.6 ps at the driver and 87.4 ps at low_product_q[1][1][23]/CLK

The cause was the lane's inclusive placement region, which keeps every cell outside the lane's
group out of the lane strip, so the legalizer had moved each new clock buffer of the lane to the
strip's edge. The region is needed only to place the lane and is dropped before the tree is built
(``clock_tree_prepare.tcl``); the tree then came out at 9.8 ps.

=========================================  ==============  ==============  ==============
figure                                     first draft     plan, region    plan, region
                                                           kept            dropped
=========================================  ==============  ==============  ==============
register clock latency, SS (estimate)      389 to 469 ps   355 to 451 ps   311 to 340 ps
tree skew / by the timer with derates      80 / 136 ps     90 / 149 ps     10 / 59 ps
worst register clock slew, SS / TT         90 / 86 ps      100 / 96 ps     37 / 26 ps
hold buffers after the tree                1,351           1,413           330
=========================================  ==============  ==============  ==============

Routing and ports
-----------------

Global route ended without overflow, the tightest gcell at 93% of its tracks, with setup met by
15 ps and hold repaired to 10 ps. Detailed route on M2 to M6 reached zero violations in its fifth
iteration. The kit has no antenna rules, so antenna repair finds nothing, and metal fill is not run
because the platform has no fill rules; filler cells are placed.

The first sign-off of the routed layout failed ``electrical``: 16 inputs and then three scan outputs
met logic with no buffer between, because repair had taken the placement's port buffers out again::

   fail port_buffers: 16 ports meet logic with no buffer or pad between: beat_data[10], ...
   fail port_buffers: 3 ports meet logic with no buffer or pad between: test_scan_out[1], ...

``flow/common/port_buffers.tcl`` now puts a BUFx2 on every such port just before global routing
and holds it from repair. The hold margin of the stages after placement was raised from 6 to
10 ps, since the first routed layout signed off at +5.1 ps of hold and flat timing reads a block's
hold some 5 ps worse.

Sign-off
--------

The whole sign-off of the routed partition at commit 5387763 passes 26 checks, on the same layout
and with the same figures as run 2 below. Run 1 was of the layout before the port buffers and the
hold margin of 10 ps, from the RTL before commit 5a112ca.

=====================================  ==============================  ===============
figure                                 run 1                           run 2 and 3
=====================================  ==============================  ===============
setup slack, func SS                   +21.5 ps                        +23.0 ps
hold slack, FF (every mode)            +5.1 ps                         +9.4 ps
clock skew / port register skew, SS    26.0 / 8.2 ps                   16.2 / 6.7 ps
clock latency, SS                      264 ps                          286 ps
register clock slew, TT                25.0 ps                         25.5 ps
static IR drop                         0.149%                          0.255%
routing and DRC markers                0 / 0                           0 / 0
utilisation                            53.45%                          53.74%
cells, placed / logic                  33,982 / 30,925                 33,999 / 30,925
power, workload                        25.2 mW                         25.4 mW
=====================================  ==============================  ===============

Hold buffers take 1.5% of the cell area (1,045 cells) and SLVT cells 9.5% of the cells, by a count
on the routed database. Paths through the banks rest on their typical-only views and are estimates.

Two checks failed in runs 2 and 3, neither in the layout. ``gatesim`` failed only on the routed
netlist in the shift test: once the stitched chains shift, each partition's registers change on its
own phase, and the assertion in ``rib_readout`` that every partition returns its word in the same
cycle fired, as it was disabled only by reset::

   [452000] %Error: rib_readout.sv:157: Assertion failed in tarbert_rib_tb.dut.u_readout:
   partition words out of step: 1001

The readout checks now hold from a reset until the scan enable rises (commit 981dade), and
``record`` had no row for the partition. Run 4, at commit efd2be5 on the same layout and with the
figures of run 2, was recorded into ``runs/signoff.csv``::

   PASS  gatesim      20 of 20 items passed, 1095 s
   PASS  mutants      2 of 2 items passed, 1284 s
           note: survivor 100 (control): rtl/rib_bank_switch.sv:52: g_pin[0].u_pin_buffer.head_data_q[26]
           stuck at 0 in '~in_data[source].marker', in the logic of u_switch.request
   SIGNOFF PASS rib_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank's pipeline checks were then stopped in the same way once the scan chains shift (commit
d6b9342), since the top's gate-level shift test tripped them. The netlist and layout are unchanged
by it, and run 5 at that commit passed again with the same figures, so ``runs/signoff.csv`` stands.
It reported control mutants 91, 100 and 109 as survivors, which the testbench README lists.

No ECO stage was needed, since no layout check failed. Flat timing with the top is in the record of
the project's own checks.
