Bank queue depth study
======================

A cycle model of the point path from the four ingest FIFOs to the banks estimates the sustained rate
for BANK_QUEUE_DEPTH 2 to 8. It holds each source's FIFO (128 entries), written three core cycles in
four and read at most once a cycle into that source's four virtual output queues (4 entries each),
every partition's four two-entry input buffers, per-bank arbitration over the four inputs with at
most one point per bank queue per cycle and head-of-line blocking, the bank queues, and eight banks
per partition. Each bank takes the point of the input in first place, else of the lowest-numbered
requesting input, and an input that has seen its bank take 15 points of others while it waited comes
before every input that has not. Every 8 cycles first place goes to the input with the fewest points
taken among those whose point was not taken in that cycle, the lowest number on a tie. A bank's
single port issues the read of the point at the head of its queue, no earlier than the cycle after
the point entered the queue, in any cycle in which it does not write, and writes the merged word
three cycles after the read, so a bank completes one point every two cycles on average. All four
partitions are modelled. The lane pipeline's own registers are left out, and the traffic patterns
below hold points only.

Each lidar sends 128 firings of 64 rows, 4 firings per column, in one of three orders. Ascending
fires rows 0 to 63 in order, which spreads a firing over the eight banks in turn. Pairs fires rows
0, 32, 1, 33 and so on, two laser blocks together, which sends two points in a row to one bank.
Four-block fires rows 0, 16, 32, 48, 1, 17 and so on, four laser blocks together, which sends four
points in a row to one bank. In the sweep patterns the four lidars turn together from the given
yaws, so each partition gets the points of whichever lidars are in the column groups it owns; the
four fire one order, and the figure is the lowest of the three orders. In the aimed patterns every
point of all four lidars goes to partition 0, each lidar firing only in that partition's columns.
The aimed patterns named by one order are phase-locked: all four lidars fire that order in the same
column at the same time. In the random-phase patterns lidar i starts at local group 8i (yaw 90i
degrees, the same bank sequence as local group 0) and at a random point of its pattern, and the
figure is the lowest of the draws. One order takes 8 draws for each of the three orders, with all
four lidars firing it. Mixed gives lidars 0 and 2 ascending and lidars 1 and 3 pairs, and three
orders gives lidars 0 to 3 ascending, pairs, four-block and four-block, in 8 draws each. The figure
is points_per_cycle: points read from the four FIFOs divided by the cycles from the first to the
last read, at most 3.0.

In the turning patterns the lidars send 3 frames of 32 firings, and every frame runs from empty
queues as readout holds every lane between frames, so a frame ends only when its slowest lidar has
sent it. Turning together, the lidars start at azimuths of 14.28, 90.18, 189.11 and 278.34 degrees,
whose first firings have one owner, and turn 0.35 degrees a firing. The first firings of the four
land in one partition, and in most firings after it lidar 3 is one column group ahead, in the next
partition. The figure is the lowest over every arrangement of three four-block lidars with one
ascending, and of four-block, pairs and two ascending. At several rates, each of 8 draws gives every
lidar a random order, a random azimuth (the four first firings with one owner) and a step of 0.1,
0.2, 0.35 or 0.4 degrees a firing.

With a registered full flag (a bank queue takes a point only when its count at the start of the
cycle is below the depth):

=====  ========================  ========================  ================  ============  =================  ===============================  ===========================  ==================================  =======================  ===============================  ===========
depth  sweep, yaws 0/90/180/270  sweep, yaws 0/45/180/225  aimed, ascending  aimed, pairs  aimed, four-block  aimed, one order, random phases  aimed, mixed, random phases  aimed, three orders, random phases  turning together, mixed  turning at several rates, mixed  reaches 2.4
=====  ========================  ========================  ================  ============  =================  ===============================  ===========================  ==================================  =======================  ===============================  ===========
2      3.000                     3.000                     3.000             2.999         2.994              2.996                            2.309                        2.130                               2.652                    2.903                            no
3      3.000                     3.000                     3.000             2.999         2.995              2.996                            2.938                        2.885                               2.906                    2.610                            yes
4      3.000                     3.000                     3.000             2.999         2.995              2.998                            2.997                        2.989                               2.843                    2.631                            yes
5      3.000                     3.000                     3.000             2.999         2.996              2.997                            2.997                        2.999                               2.841                    2.608                            yes
6      3.000                     3.000                     3.000             2.999         2.997              2.997                            2.997                        2.999                               2.881                    2.608                            yes
7      3.000                     3.000                     3.000             2.999         2.997              2.997                            2.997                        2.999                               2.875                    2.608                            yes
8      3.000                     3.000                     3.000             2.999         2.998              2.997                            2.997                        2.999                               2.875                    2.608                            yes
=====  ========================  ========================  ================  ============  =================  ===============================  ===========================  ==================================  =======================  ===============================  ===========

With a full flag that counts the same cycle's issue to the bank:

=====  ========================  ========================  ================  ============  =================  ===============================  ===========================  ==================================  =======================  ===============================  ===========
depth  sweep, yaws 0/90/180/270  sweep, yaws 0/45/180/225  aimed, ascending  aimed, pairs  aimed, four-block  aimed, one order, random phases  aimed, mixed, random phases  aimed, three orders, random phases  turning together, mixed  turning at several rates, mixed  reaches 2.4
=====  ========================  ========================  ================  ============  =================  ===============================  ===========================  ==================================  =======================  ===============================  ===========
2      3.000                     3.000                     3.000             2.999         2.995              2.997                            2.891                        2.671                               2.662                    2.658                            yes
3      3.000                     3.000                     3.000             2.999         2.996              2.897                            2.997                        2.665                               2.769                    2.633                            yes
4      3.000                     3.000                     3.000             2.999         2.996              2.998                            2.997                        2.998                               2.878                    2.619                            yes
5      3.000                     3.000                     3.000             2.999         2.996              2.997                            2.997                        2.999                               2.851                    2.608                            yes
6      3.000                     3.000                     3.000             2.999         2.997              2.997                            2.997                        2.999                               2.873                    2.608                            yes
7      3.000                     3.000                     3.000             2.999         2.997              2.997                            2.997                        2.999                               2.875                    2.608                            yes
8      3.000                     3.000                     3.000             2.999         2.998              2.997                            2.997                        2.999                               2.875                    2.608                            yes
=====  ========================  ========================  ================  ============  =================  ===============================  ===========================  ==================================  =======================  ===============================  ===========

Depths 3, 4, 5, 6, 7 and 8 reach 2.4 points per cycle in every pattern with the registered full
flag, which is how the bank queue's ready is built. Depths 2, 3, 4, 5, 6, 7 and 8 reach 2.4 points
per cycle in every pattern when the issue frees the entry in the same cycle. At the planned depth of
4 the lowest figure is 2.631 with the registered full flag. The patterns in which all four lidars
fire one order reach 2.4 at depths 2 to 8, with 2.994 as their lowest figure. The pattern "aimed,
mixed, random phases" misses it at depth 2: 2.309 at depth 2 and 2.997 at depth 8. The pattern
"aimed, three orders, random phases" misses it at depth 2: 2.130 at depth 2 and 2.999 at depth 8.
Between two choices of first place, the input in first place and then the lowest-numbered one pass
their whole runs on a bank before the others, so phase-locked lidars leave each bank one after
another and spread over the banks. A lidar that falls behind gets first place and keeps it until it
has caught up, so the lidars of one frame finish together.

The same model run on the workload test case (its point, configuration and marker beats as the lanes
forward them, each frame from empty queues because readout holds every lane between frames)
estimates the figure that the testbench measures:

=====  ==================  ===================
depth  registered full     freed by the issue
=====  ==================  ===================
2      2.966               2.966
3      2.966               2.966
4      2.966               2.967
5      2.967               2.967
6      2.967               2.967
7      2.967               2.967
8      2.967               2.967
=====  ==================  ===================

Made by::

    python3 model/queue_study.py --workload tests/cases/workload --output runs/queue_study.rst
