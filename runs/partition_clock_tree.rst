Partition clock tree trial
==========================

A first clock tree and global route of ``rib_partition`` (depth 2 netlist) were run to see what the
sign-off clock checks will face. The plan was a trunk on M5 and M6, BUFx12f buffers under a BUFx24
root, leaves of at most 16 registers within 20 um, and a skew bound of 30 ps. The banks' clock pins
were taken off the net before the tree was built, and each bank was then given its own BUFx12f fed
from the nearest ungated tree net. The clock gates were allowed to be sized up, since the ICGx1 cells
that the RTL instantiates drove their gated branches through about 120 ps.

=======================================  ==============  ===========
figure, after global route               typical corner  slow corner
=======================================  ==============  ===========
register clock latency                   239 to 318 ps   343 to 440 ps
spread of register arrivals              79 ps           97 ps
clock slew at register pins, worst       60.0 ps         67.5 ps
=======================================  ==============  ===========

Global route had no overflow, worst setup slack was +1.5 ps and hold +6.8 ps, with 2,185 hold buffers
(3.2% of cell area) and 54.6% utilization. The spread of register arrivals is far above what the
sign-off clock check allows for registers on port paths (5% of the period or 30 ps from the mean on
ASAP7), and the typical clock slew sits at its 60 ps limit. Both are the next work on this level;
detailed routing was not started.
