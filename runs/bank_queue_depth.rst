Bank queue depth
================

``BANK_QUEUE_DEPTH`` is the depth nearest 27,000 partition cells among those at which the queue
study reaches 2.4 points per cycle. The study (*Bank queue depth study*, this folder) models the
bank arbitration of ``rib_bank_switch``, with the registered full flag that ``rib_bank_queue``
builds. Every 16 cycles (``ORDER_PERIOD``) the four inputs are put in order of the points taken in the
frame, fewest first, and each bank takes the point of the first requesting input in that order. An
input that holds no point is raised to the lowest count among those that hold one, and an input that
has seen its bank take 15 points of others while it waited comes before every input that has not
(``BANK_WAIT_LIMIT``).

Under that arbitration every depth from 2 to 8 reaches 2.4 in every pattern of the study: lidars
sweeping or all four aimed at one partition, of one channel order (runs of one, two or four points on
one bank) or with the order of each lidar drawn at random, phase-locked or at random phases, the
reported lagging case at each ingest phase, and lidars of every assignment of orders turning together
from one partition, at one rate or at several. The lowest figure is 2.418 at depth 2, 2.823 at depth 3
and 2.994 at depths 4 to 8. The design specification claims depths 3 to 8, where the RTL replays below
were also run.

The testbench measures four of the patterns on the RTL. ``scripts/bench/queue_depth_rates.py`` builds
the bench on a copy of ``rtl/`` with only the depth changed and runs its phase_locked and lagging runs.
The phase_locked run replays four phase-locked four-block lidars aimed at one partition (phase_locked),
three four-block lidars and one ascending lidar turning together (turning) and four lidars of mixed
orders aimed at partition 0 (aimed_mixed). The lagging run replays the lagging case from six phases of
an exact 750 MHz clk_ingest, and its lowest figure is given. At 1.0 GHz, on the RTL of 9847936 and the
bench of 2859f65:

=====  ============  ============  ============  ==========  ================  ============
depth  phase-locked  turning       aimed_mixed   lagging     phase_locked run  lagging run
=====  ============  ============  ============  ==========  ================  ============
3      3.076         3.080         3.076         2.991       pass              pass
4      3.078         3.085         3.085         2.991       pass              pass
5      3.074         3.088         3.082         2.991       pass              pass
6      3.079         3.088         3.083         2.991       pass              pass
7      3.081         3.092         3.085         2.991       pass              pass
8      3.080         3.092         3.085         2.991       pass              pass
=====  ============  ============  ============  ==========  ================  ============

The lagging run fails on the RTL of 2e07371 (release 1.4), whose arbitration chose first place every 8
cycles among the inputs whose point was not taken in that cycle: two of its six starts give 2.037 at
depth 3 (*Release 1.5*). Before release 1.4 each bank took the point of the lowest-numbered requesting
input, and the turning case gave 2.261 to 2.269 points per cycle at depths 3 to 8 on the RTL of ac8da32.
Release 1.3 had chosen that rule over release 1.2's round robin, which started after the last winner
and kept phase-locked lidars in step: four phase-locked lidars firing the four-block order at one
partition gave 1.62 points per cycle at depth 3 and 1.26 at depth 8 on the RTL. The choice of rule is
in the run records *Release 1.3*, *Release 1.4* and *Release 1.5*.

The partition was synthesized at each depth from the same RTL (commit bf0d914 with only the package
parameter changed) and the same flow SDC, at the SS corner with LVT, RVT and SLVT cells, by the
synthesis script in tools/. The depth moves the flop count by about 210 flops a step, and the
synthesis tool's timing-driven choices in the lane move the rest of the count by more than that, so
the cell count is not monotonic in the depth.

=====  ======  =====  ============  =============  ===============================
depth  cells   flops  cell area     SLVT cells     reaches 2.4 in the study
=====  ======  =====  ============  =============  ===============================
2      32,469  5,649  4,517.8 um2   4,508 (13.9%)  yes, 2.418 (no replay on the RTL)
3      31,186  5,865  4,479.5 um2   4,660 (14.9%)  yes
4      31,629  6,073  4,573.8 um2   4,279 (13.5%)  yes
8      32,838  6,897  4,871.9 um2   4,624 (14.1%)  yes
=====  ======  =====  ============  =============  ===============================

Depth 3 stays: of the synthesized depths that reach 2.4 in every pattern it lies nearest 27,000
cells, and it is the lowest depth with RTL replays. Depths 5 to 7 were not synthesized; they hold about 210 flops a step more than depth 4. An
earlier sweep on the RTL before the bank and lane fixes gave 29,444 cells at depth 2 and 31,498 at
depth 4, and had set depth 2; this sweep replaces it. The workload run of the testbench measures
2.998 points per cycle at depth 3, where the study estimates 2.966.

Every depth stays above the 27,000-cell estimate, by 15% at depth 3. The lane alone is about 20,300
cells (transform 6.9k, azimuth CORDIC 6.0k, elevation CORDIC 5.6k). The count is reported as it is,
not forced towards the estimate. The table above comes from bf0d914. At release 1.5 sign-off counts
31,624 partition cells at depth 3 (5,929 registers), 17% over the estimate, against 31,740 at release
1.4 and 31,351 at release 1.3.
