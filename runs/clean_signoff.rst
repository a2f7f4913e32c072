Clean sign-off
==============

Both levels were built from a fresh clone of commit 2d4c8ea with an empty build folder, by one
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` on 15 cores. It took 48 minutes: the
partition's layout, then the partition's sign-off beside the top's layout and ECO and the own checks,
then the top's sign-off. The figures went into ``runs/signoff.csv``.

A first attempt at the same commit's parent stopped in the partition's detailed route, because the
flow's stage targets ran as parallel jobs of ``make signoff -j 3``; the layout sub-makes now run with
``-j 1`` (2d4c8ea). The run was then started again from an empty build folder.

The partition's DEF and timing views came out byte-identical to those of the layout built step by step
in the working tree, and so did the top's final DEF (`Top closure at the causes <top_closure.rst>`_).

Sign-off
--------

::

  figures: bench_points_per_cycle=2.664 synth_cells=30935 die_area_um2=21682 core_area_um2=20424 cell_area_um2=5271.1 wire_length_um=2.239e+05 power_mw=25.39 period_ns=1 setup_slack_ns=0.02297 hold_slack_ns=0.009427 timed_endpoints=38585 exceptions=6 excepted_endpoints=0
  SIGNOFF PASS rib_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_points_per_cycle=2.664 synth_cells=15564 die_area_um2=1.1791e+05 core_area_um2=1.0462e+05 cell_area_um2=3924.2 wire_length_um=3.5685e+05 power_mw=113.48 period_ns=1 setup_slack_ns=0.071551 hold_slack_ns=0.006859 timed_endpoints=53320 exceptions=27 excepted_endpoints=25064 max_delays_ns=1 multicycles=5
  SIGNOFF PASS tarbert_rib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==========================  ==========================
figure                          ``rib_partition``           ``tarbert_rib``
==============================  ==========================  ==========================
setup, func SS                  +23.0 ps                    +71.6 ps
hold, worst mode and corner     +9.4 ps (FF)                +6.9 ps (FF)
hold, shift and capture SS      +18.0 ps                    +20.1 ps
static IR drop, functional      0.255%                      1.53% (VDD), 1.33% (VSS)
power, full-rate replay         25.39 mW                    113.48 mW
cells at synthesis              30,935                      15,564
die area (goal)                 21,682 um2 (21,700)         117,913 um2 (118,000)
DRC, LVS                        pass                        pass
mutants caught, all / control   30 of 30 / 19 of 20         30 of 30 / 20 of 20
coverage, lines / branches      100% / 98.4%                99.7% / 98.9%
==============================  ==========================  ==========================

The IR drop figures take the specification's SRAM and FIFO power in place of the kit's views and are
estimates, as is every slack on a path through a memory pin. The partition's surviving control mutant
is 100 (``tb/README.rst``).

Own checks
----------

All passed in the same run (``make own-checks``):

=================================  ===================================================================
check                              result
=================================  ===================================================================
flat timing, func/shift/capture    setup +23.0 ps (func slow, inside a partition), hold +6.9 ps (fast);
at slow and fast                   across a boundary setup +131.9 ps and hold +50.4 ps at worst
shares                             SLVT 12.6% of the top's cells and 9.5% of each partition's; hold
                                   cells 2.2% of the top's cell area (1.8% in func), 1.5% of each
                                   partition's
shift IR at 1.25 times its power   partition 0.117% (VDD) and 0.131% (VSS) against 0.6%; top 0.639%
                                   and 0.562% against 2.4%
port-register clocks               func at SS: top 24.5 ps from the mean, partitions within 8.6 ps,
                                   against 50 ps; shift and capture within 68.4 ps, against 500 ps
top views against flat timing      six ports at three corners within 0.69 ps
scan shift                         SCAN PASS at both levels, all 36 chains, 5 lockup latches
four-state check                   XCHECK PASS on the RTL and on the routed netlists
floorplan check                    11 of 11 (partition) and 23 of 23 (top) on the final databases
=================================  ===================================================================

What was not run
----------------

The hand-off reports (``make reports``) and the release runs are recorded in
`Release 1.0 <release_1_0.rst>`_. No check was skipped or waived in this run.
