Bank queue depth study
======================

A cycle model of the point path from the four ingest FIFOs to the banks estimates the sustained rate
for BANK_QUEUE_DEPTH 2 to 8. It holds each source's FIFO (128 entries), written three core cycles in
four and read at most once a cycle into that source's four virtual output queues (4 entries each),
every partition's four two-entry input buffers, per-bank round-robin arbitration over the four
inputs with at most one point per bank queue per cycle and head-of-line blocking, the bank queues,
and eight banks per partition. A bank's single port issues the read of the point at the head of its
queue, no earlier than the cycle after the point entered the queue, in any cycle in which it does
not write, and writes the merged word three cycles after the read, so a bank completes one point
every two cycles on average. All four partitions are modelled. The lane pipeline's own registers are
left out, and the traffic patterns below hold points only.

Each lidar sends 128 firings of 64 rows, 4 firings per column. In the sweep patterns the four lidars
turn together from the given yaws, so each partition gets the points of whichever lidars are in the
column groups it owns. In the aimed patterns every point of all four lidars goes to partition 0:
each lidar fires only in that partition's columns, starting at local groups 0, 8, 16 and 24 (yaws 0,
90, 180 and 270 degrees), so the lidars walk the same bank sequence. Ascending beams fire rows 0 to
63 in order, which spreads a firing over the eight banks in turn. Interleaved beams fire rows 0, 32,
1, 33 and so on, which sends two points in a row to one bank. The mixed pattern gives lidars 0 and 2
ascending and lidars 1 and 3 interleaved beams, each starting at a random point of its pattern, and
reports the lowest of 8 draws. The figure is points_per_cycle: points read from the four FIFOs
divided by the cycles from the first to the last read, at most 3.0.

With a registered full flag (a bank queue takes a point only when its count at the start of the
cycle is below the depth):

=====  ========================  ========================  ================  ==================  ===========================  ===========
depth  sweep, yaws 0/90/180/270  sweep, yaws 0/45/180/225  aimed, ascending  aimed, interleaved  aimed, mixed, random phases  reaches 2.4
=====  ========================  ========================  ================  ==================  ===========================  ===========
2      3.000                     3.000                     3.000             2.665               2.616                        yes
3      3.000                     3.000                     3.000             2.666               2.884                        yes
4      3.000                     3.000                     3.000             2.000               2.387                        no
5      3.000                     3.000                     3.000             1.601               2.387                        no
6      3.000                     3.000                     3.000             1.601               2.387                        no
7      3.000                     3.000                     3.000             1.601               2.387                        no
8      3.000                     3.000                     3.000             1.601               2.387                        no
=====  ========================  ========================  ================  ==================  ===========================  ===========

With a full flag that counts the same cycle's issue to the bank:

=====  ========================  ========================  ================  ==================  ===========================  ===========
depth  sweep, yaws 0/90/180/270  sweep, yaws 0/45/180/225  aimed, ascending  aimed, interleaved  aimed, mixed, random phases  reaches 2.4
=====  ========================  ========================  ================  ==================  ===========================  ===========
2      3.000                     3.000                     3.000             2.665               2.807                        yes
3      3.000                     3.000                     3.000             2.666               2.387                        no
4      3.000                     3.000                     3.000             1.601               2.387                        no
5      3.000                     3.000                     3.000             1.601               2.387                        no
6      3.000                     3.000                     3.000             1.601               2.387                        no
7      3.000                     3.000                     3.000             1.601               2.387                        no
8      3.000                     3.000                     3.000             1.601               2.387                        no
=====  ========================  ========================  ================  ==================  ===========================  ===========

Depths 2 and 3 reach 2.4 points per cycle in every pattern with the registered full flag, which is
how the bank queue's ready is built. Only depth 2 reaches 2.4 points per cycle in every pattern when
the issue frees the entry in the same cycle. At the planned depth of 4 the lowest figure is 2.000
with the registered full flag. The aimed interleaved pattern decides it. Lidars are often phase-
locked to one another, so the four can fire the same bank sequence in step for a whole frame. They
then queue up behind one bank, and a deep queue lets the group pass that bank together, one point a
cycle through its arbiter, so the group stays together and keeps only two or three banks busy. A
shallow queue holds the group back, and the lidars that get through run ahead and spread over the
banks. Random phases break the group up in some draws but not in all of them.

The same model run on the workload test case (its point, configuration and marker beats as the lanes
forward them, each frame from empty queues because readout holds every lane between frames)
estimates the figure that the testbench measures:

=====  ==================  ===================
depth  registered full     freed by the issue
=====  ==================  ===================
2      2.669               2.669
3      2.670               2.670
4      2.289               2.003
5      2.003               2.003
6      2.003               2.003
7      2.003               2.003
8      2.003               2.003
=====  ==================  ===================

Made by::

    python3 model/queue_study.py --workload tests/cases/workload --output runs/queue_study.rst
