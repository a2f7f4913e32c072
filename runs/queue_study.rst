Bank queue depth study
======================

A cycle model of the point path from the four ingest FIFOs to the banks estimates the sustained rate
for BANK_QUEUE_DEPTH 2 to 8. It holds each source's FIFO (128 entries), written three core cycles in
four and read at most once a cycle into that source's four virtual output queues (4 entries each),
every partition's four two-entry input buffers, per-bank arbitration over the four inputs with at
most one point per bank queue per cycle and head-of-line blocking, the bank queues, and eight banks
per partition. A bank's single port issues the read of the point at the head of its queue, no
earlier than the cycle after the point entered the queue, in any cycle in which it does not write,
and writes the merged word three cycles after the read, so a bank completes one point every two
cycles on average. All four partitions are modelled. The lane pipeline's own registers are left out,
and the traffic patterns below hold points only.

Each bank takes the point of the requesting input that comes first in the order of the four inputs.
Every 16 cycles the inputs are put in order of the points taken from them in the frame, fewest first
and the lowest number first on a tie. The order is made from the counts at the start of that cycle
and is used from the next cycle until the next order is made. An input that has seen its bank take
15 points of others while it waited comes before every input that has not, and such inputs keep the
order among themselves. The counts are 12 bits wide, and all four are halved when one would
overflow. In a cycle in which an input holds no point and another does, its count is raised to the
fewest points taken among the inputs that hold one, if it is below that, so a lidar that sent its
points to other partitions for a while does not come first when it returns, ahead of lidars that
were served meanwhile. Every input is placed in each order whether or not its point was taken in
that cycle, so a lidar that falls behind comes before the others on every bank it shares with them
until its count has caught up, and the lidars of one frame finish together.

Each lidar sends 128 firings of 64 rows, 4 firings per column, in one of three orders. Ascending
fires rows 0 to 63 in order, which spreads a firing over the eight banks in turn. Pairs fires rows
0, 32, 1, 33 and so on, two laser blocks together, which sends two points in a row to one bank.
Four-block fires rows 0, 16, 32, 48, 1, 17 and so on, four laser blocks together, which sends four
points in a row to one bank. Ingest writes each lane in three core cycles of four, and unless a
pattern sets the ingest phases, each lane skips a different cycle of the four. In the sweep patterns
the four lidars turn together from the given yaws, so each partition gets the points of whichever
lidars are in the column groups it owns. The four fire one order, and the figure is the lowest of
the three orders. In the aimed patterns every point of all four lidars goes to one partition,
partition 0 unless the name gives another, each lidar firing only in that partition's columns from
local group 8i for lidar i (yaw 90i degrees, the same bank sequence as local group 0). The aimed
patterns named by one order are phase-locked, so all four lidars fire that order in the same column
at the same time. In the other aimed patterns each lidar starts at a given or random point of its
pattern, and the figure is the lowest of the trials. One order takes 8 draws of random points for
each of the three orders, with all four lidars firing it. Random orders gives every lidar one of the
three orders at random, so that any assignment of orders to the four inputs can come up, and draws
random points. It takes 256 draws with one random ingest phase for all four lanes and 256 draws with
a random ingest phase for each lane. Partition 2 with fixed points gives lidars 0 to 3 four-block,
pairs, four-block and four-block, starting at points 1653, 4748, 5852 and 6004, once at each of the
four ingest phases with all lanes at the same phase. Under the arbitration of release 1.4, which
every 8 cycles gave first place to the input with the fewest points taken among those whose point
was not taken in that cycle, this case leaves lidar 1 behind, because its point is taken in almost
every cycle of the choice. The figure is points_per_cycle, the points read from the four FIFOs
divided by the cycles from the first to the last read, which is 3.0 when the path keeps up with
ingest.

In the turning patterns the lidars send 3 frames of 32 firings, and every frame runs from empty
queues as readout holds every lane between frames, so a frame ends only when its slowest lidar has
sent it. Turning together, the lidars start at azimuths of 14.28, 90.18, 189.11 and 278.34 degrees,
whose first firings have one owner, and turn 0.35 degrees a firing. The first firings of the four
land in one partition, and in most firings after it lidar 3 is one column group ahead, in the next
partition. The figure is the lowest over all 81 assignments of the three orders to the four lidars.
At several rates, each of 48 draws gives every lidar a random order, a random azimuth (the four
first firings with one owner) and a step of 0.1, 0.2, 0.35 or 0.4 degrees a firing.

The tables give the lowest figure of each pattern at each depth. With a registered full flag (a bank
queue takes a point only when its count at the start of the cycle is below the depth):

=======================================  ======  =======  =======  =======  =======  =======  =======  =======
pattern                                  trials  depth 2  depth 3  depth 4  depth 5  depth 6  depth 7  depth 8
=======================================  ======  =======  =======  =======  =======  =======  =======  =======
sweep, yaws 0/90/180/270                 3       3.000    3.000    3.000    3.000    3.000    3.000    3.000
sweep, yaws 0/45/180/225                 3       3.000    3.000    3.000    3.000    3.000    3.000    3.000
aimed, ascending                         1       3.000    3.000    3.000    3.000    3.000    3.000    3.000
aimed, pairs                             1       2.999    2.999    2.999    3.000    3.000    3.000    3.000
aimed, four-block                        1       2.994    2.995    2.996    2.996    2.996    2.997    2.997
aimed, one order, random points          24      2.996    2.996    2.998    2.998    2.999    2.998    2.997
aimed, random orders, one ingest phase   256     2.422    2.828    2.994    2.994    2.995    2.996    2.996
aimed, random orders, own ingest phases  256     2.418    2.823    2.994    2.995    2.995    2.996    2.996
aimed, partition 2, fixed points         4       2.851    3.000    3.000    3.000    3.000    3.000    3.000
turning together                         81      2.777    3.000    2.999    2.999    2.999    2.999    2.999
turning at several rates                 48      2.925    2.994    2.994    2.997    2.997    2.998    2.995
lowest                                           2.418    2.823    2.994    2.994    2.995    2.996    2.995
reaches 2.4                                      yes      yes      yes      yes      yes      yes      yes
=======================================  ======  =======  =======  =======  =======  =======  =======  =======

With a full flag that counts the same cycle's issue to the bank:

=======================================  ======  =======  =======  =======  =======  =======  =======  =======
pattern                                  trials  depth 2  depth 3  depth 4  depth 5  depth 6  depth 7  depth 8
=======================================  ======  =======  =======  =======  =======  =======  =======  =======
sweep, yaws 0/90/180/270                 3       3.000    3.000    3.000    3.000    3.000    3.000    3.000
sweep, yaws 0/45/180/225                 3       3.000    3.000    3.000    3.000    3.000    3.000    3.000
aimed, ascending                         1       3.000    3.000    3.000    3.000    3.000    3.000    3.000
aimed, pairs                             1       2.999    2.999    3.000    3.000    3.000    3.000    3.000
aimed, four-block                        1       2.995    2.996    2.996    2.997    2.996    2.997    2.997
aimed, one order, random points          24      2.997    2.997    2.998    2.998    2.999    2.999    2.999
aimed, random orders, one ingest phase   256     2.547    2.956    2.994    2.994    2.996    2.996    2.996
aimed, random orders, own ingest phases  256     2.543    2.965    2.994    2.995    2.996    2.996    2.996
aimed, partition 2, fixed points         4       2.998    3.000    3.000    3.000    3.000    3.000    3.000
turning together                         81      2.983    2.997    2.999    2.999    2.999    2.999    2.999
turning at several rates                 48      2.952    2.996    2.996    2.995    2.998    2.995    2.995
lowest                                           2.543    2.956    2.994    2.994    2.996    2.995    2.995
reaches 2.4                                      yes      yes      yes      yes      yes      yes      yes
=======================================  ======  =======  =======  =======  =======  =======  =======  =======

Depths 2 to 8 reach 2.4 points per cycle in every pattern with the registered full flag, which is
how the bank queue's ready is built. Depths 2 to 8 reach 2.4 points per cycle in every pattern when
the issue frees the entry in the same cycle. The lowest figure of all patterns is 2.418 at depth 2,
2.823 at depth 3, 2.994 at depth 4, 2.994 at depth 5, 2.995 at depth 6, 2.996 at depth 7 and 2.995
at depth 8 with the registered full flag. None of the 678 trials falls below 2.4 at any depth. The
patterns in which all four lidars fire one order reach 2.4 at depths 2 to 8, with 2.994 as their
lowest figure.

The same model run on the workload test case (its point, configuration and marker beats as the lanes
forward them, each frame from empty queues because readout holds every lane between frames)
estimates the figure that the testbench measures:

=====  ==================  ===================
depth  registered full     freed by the issue
=====  ==================  ===================
2      2.965               2.966
3      2.966               2.966
4      2.966               2.967
5      2.967               2.967
6      2.967               2.967
7      2.967               2.967
8      2.967               2.967
=====  ==================  ===================

Made by::

    python3 model/queue_study.py --workload tests/cases/workload --output runs/queue_study.rst
