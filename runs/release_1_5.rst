Release 1.5: a lidar that falls behind
======================================

Release 1.4 (2e07371) chose first place in the bank arbitration once every 8 cycles, among the inputs
whose point was not taken in that cycle. Four lidars aimed at one partition, three in four-block order
and one in pairs, each from its own point of its sequence, settled at some phases of clk_ingest into a
schedule that repeats every 8 cycles, in which the pairs lidar was taken in every cycle of the choice.
It was never a candidate, first place stayed with a four-block lidar, and it fell thousands of points
behind and sent the rest of its frame alone: 2.03 points per core cycle at 1.0 GHz. This is row F8 of
the design review. Release 1.5 replaces the rule in ``rib_bank_switch`` and lays both levels out anew.

Cause and fix
-------------

The choice sampled one cycle in eight, and only among inputs that were waiting in that cycle, so it
aliased with any schedule whose period divides 8, and it could help one input at a time. Every 16 cycles
(``ORDER_PERIOD``) the four inputs are now put in order of the points taken in the frame, fewest first
and the lowest number on a tie, and each bank takes the point of the first requesting input in that
order (9847936; *Tarbert-RIB interface specification*, Crossbar items). The order reads the counts
alone, which grow whatever the schedule, so an input that falls behind comes first within 16 cycles
and stays first until it has caught up, and the second one behind comes second. The wait bound is kept:
an urgent input comes before every input that is not, and at most 18 points of others enter a bank
queue while an input waits.

In a cycle in which an input holds no point and another does, a count below the lowest count among the
inputs that hold a point is raised to it. Without the raise, the turning replay fell from 3.07 to 2.66
points per core cycle on the RTL. In the cycle model the ascending lidar, one column group ahead of the
others, took some 400 points in the next partition alone, came last in that partition's order when the
four-block lidars arrived, and was held there by the wait bound with a few dozen points still to send,
so its whole lane stopped.

The period was chosen in a scratch cycle model of one partition (not kept in the repository), over
random order assignments, start points and ingest phases and random offsets of the period counter.
Ordering every cycle fell to 1.42 points per cycle on phase-locked four-block lidars at depth 8, and
every 8 cycles to 2.00 there at some counter offsets, since the order moved while the lidars were in
step. Without the raise, periods of 12 to 32 cycles stayed at 2.59 or more at every depth from 3 to 8.
The period of 16 sits inside that range and keeps the counter a power of two. With the raise and a
period of 16 the same model gave at least 2.74 at depth 3 and 2.97 at depths 4 to 8.

Test
----

The lagging run (``tb/README.rst``, Lagging run) replays the reported case (``tests/cases/lagging``)
six times, each with clk_ingest at exactly 750 MHz started 0.1 + 2k/3 ns after a rising clk_core edge,
and needs exact frames and at least 2.4 points per core cycle from each. The clock source's 1.333 ns
clk_ingest drifts against clk_core by 1 ps every 4 ns, and with it the case gave at least 2.688 on
2e07371's RTL from every start that was tried, so the run drives its own clk_ingest. The run takes the
place of the body replay, which the geometry run now makes after geometry_cut.

==========================  ==============================  ==========================
RTL                         1.0 GHz                         1.1 GHz
==========================  ==============================  ==========================
2e07371 (release 1.4)       2.037 at starts 1 and 4, 2.954  2.712 to 2.714, pass
                            to 2.962 at the others, fail
9847936 (release 1.5)       2.991 at every start, pass      2.724 to 2.725, pass
==========================  ==============================  ==========================

At the grade a 0.909 ns clk_core has no short common period with clk_ingest, and the old rule passes
there. The other rate replays on 9847936 at 1.0 GHz and 1.1 GHz: phase_locked 3.076 and 2.809, turning
3.080 and 2.817, aimed_mixed 3.076 and 2.814, workload 2.998 and 2.731. The bank wait replays transfer
187 beats of the waiting lane, as before.

The queue study (``runs/queue_study.rst``) models the new rule and now draws the channel order of each
input at random, with one ingest phase for all lanes or one for each, and runs the reported case at each
ingest phase. Its figures are in *Bank queue depth study* and the design specification's Rates. The old
rule, run once on the new aimed patterns in a scratch copy of the study, put 42 of 512 random-order
draws below 2.4 at depth 3, and the reported case below it at one of the four ingest phases.

Layout
------

The partition's first layout of the new RTL met setup at both grades (+32.9 ps at 1.0 GHz, +4.9 ps at
1.1 GHz, sign-off's slack check), and missed hold by 0.27 ps at FF on two endpoints: test_scan_in[2] into
the scan input of an elevation register, and beat_valid into the input buffer's ready register. Port
budgets count from the registers' mean clock arrival. The flow read it from the tree before routing, and
routing took the beat_valid path, which the repair at global route had left at +3.0 ps, to -0.8 ps in
the flow's own report. A detailed-route hook (29bc337) now extracts the routed wires, reads the flow's
constraints again so that the mean arrival comes from them, and runs the routed repair with a 5 ps hold
margin. It added 88 hold buffers and resized 95 cells. Sign-off's slack check then passed at both grades:
setup +34.1 ps and +6.1 ps, hold +12.3 ps.

The top's setup ECO at the grade then stopped: the router's repair left ``u_readout.count_q[2]`` 0.2 ps
short of its 20 ps target, the stage moved the three count bits to a later clock, and
``u_readout.count_q[0]`` kept -2.8 ps of hold after the move, which the stage refuses. The stage judged
a move by the setup room of the paths that start at a register and by its distance from the port
registers' mean, and read hold only after the move. It now also needs the hold slack of the paths that
end at each register, less the 5 ps margin, to hold the 35 ps step (c3121e3). The count bits stayed, and
no clock was moved.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of c3121e3, with an empty build
folder, under an empty environment, on 15 cores, from 18:59 to 21:29 (150 minutes, beside a landing
check and the queue study). It exited 0. A first start from 2859f65 was stopped during its partition
layout, when the same top layout in a working build had stopped in the setup ECO (above).

======================  ===========  ==========  =========  ===========  ========  ============
configuration           verdict      setup (SS)  hold       power        IR        mutants
======================  ===========  ==========  =========  ===========  ========  ============
rib_partition           PASS, 28     +34.1 ps    +12.3 ps   26.14 mW     0.194%    30/30, 20/20
rib_partition-1100mhz   PASS, 28     +6.1 ps     +12.3 ps   28.34 mW     0.213%    29/30, 20/20
tarbert_rib             PASS, 29     +101.4 ps   +5.4 ps    116.34 mW    1.571%    29/30, 19/20
tarbert_rib-1100mhz     PASS, 29     +10.4 ps    +5.4 ps    126.07 mW    1.704%    29/30, 19/20
======================  ===========  ==========  =========  ===========  ========  ============

Power and IR rest on typical-only memory views and are estimates. Every own check passed: flat timing
(+111.1 ps at 1.0 GHz and +20.1 ps at the grade, hold +5.4 ps at FF), SLVT shares 17.71% and 12.72%,
hold-buffer shares 2.31% and 6.13%, shift IR 0.119% and 0.677%, port clocks, scan shift through all 36
chains, both floorplan checks, the four-state check and reset paths. The figures are in
``runs/signoff.csv``. The partition synthesizes to 31,624 cells in sign-off's count, 116 fewer than at
release 1.4, and the top to 15,234.

The bench of the record run gave, at 1.0 GHz and 1.1 GHz: workload 2.998 and 2.731, phase_locked 3.076
and 2.809, turning 3.080 and 2.817, aimed_mixed 3.076 and 2.814, and lagging 2.991 at every start and
2.724 to 2.725. The bank wait replays transferred 187 beats of the waiting lane at both grades.

The top's hold-buffer share rose from 2.90% to 6.13%. The repair at the top's global route met 573 hold
misses (worst -69.2 ps, at ``u_readout.gen_ring[1].entry_q[52]``) where release 1.4's met 41, and
inserted 2,990 hold buffers against 1,184. The partition's word outputs leave later than at release 1.4
in its fast view (230 ps against 205 ps to ``word_data[52]``), so earlier partition outputs do not
explain it, and the cause was not traced. The share stays under the 8% limit.

Surviving mutants
-----------------

===========  =============================================================  ===============================
mutant       fault                                                          status
===========  =============================================================  ===============================
1 (P, 1.1)   bank 0, input 2 ignores an urgent input                        caught at 1.0 GHz by the
                                                                            phase_locked run; not traced
                                                                            at the grade
5 (T)        the condition of the raise of a count inverted, partition 1    no replay aims four lidars at
                                                                            partition 1
112 (T, c)   bit 2 of the order period counter stuck at 1, partition 3, so  no replay aims four lidars at
             the order is never renewed there                               partition 3
===========  =============================================================  ===============================

P marks the partition's draw, T the top's, c a control mutant. None changes an image, and every rate
replay stayed above 2.4 points per core cycle under each. Every bar passed.

Not run
-------

``signoff run --release`` (``make release``) was not run on this release. It runs in the record run's
build after it and takes about three hours, and it was not started. ``make reports`` then ran in that
build, from 21:51 to 21:52, and passed: the hold reports of both levels and grades, the IR reports
(shift with partition and top together 0.796% of the supply against 3.00%) and the scan reports. The
landing check ran at a427326, 14 of 14 steps in 17 minutes, and at ab46f0e, 14 of 14 in 15 minutes; the
commits after a427326 change only documents, the sign-off figures and the pictures.
