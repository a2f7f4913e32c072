Bank queue depth
================

``BANK_QUEUE_DEPTH`` is the depth nearest 27,000 partition cells among those at which the queue
study reaches 2.4 points per cycle. The study (*Bank queue depth study*, this folder) models the
bank arbitration of ``rib_bank_switch``, in which each bank takes the point of the lowest-numbered
requesting input and an input that has seen its bank take 15 points of others while it waited comes
first (``BANK_WAIT_LIMIT``), with the registered full flag that ``rib_bank_queue`` builds.

Under that arbitration every depth from 3 to 8 reaches 2.4 in every pattern: lidars sweeping or all
four aimed at one partition, of one channel order (runs of one, two or four points on one bank) or of
mixed orders, phase-locked or at random phases, with 2.994 as the lowest figure. Depth 2 reaches it
for lidars of one order and for ascending mixed with pairs (2.439), and misses it with ascending,
pairs and four-block mixed (2.302).

The arbitration was changed because the round robin that started after the last winner kept
phase-locked lidars in step: they finished their runs on one bank together and met again at the
next, so only one or two banks were busy. Four phase-locked lidars firing the four-block order at
one partition gave 1.62 points per cycle at depth 3 and 1.26 at depth 8 on the RTL, and the study's
aimed pairs pattern gave 2.000 at depth 4 and 1.601 at depths 5 to 8, so only depths 2 and 3
reached 2.4. A first change, in which a bank's last winner kept first place for up to four grants,
fixed lidars of one order but in the study fell to 2.033 to 2.040 with ascending mixed with pairs
aimed at one partition, and to 1.722 to 1.970 with three orders, at every depth. The choice between
the two is in the run record *Release 1.3*.

Under the round robin the model gave 2.739 at depth 3 for the RTL's four-block case, where the RTL
gave 1.62, and 1.231 at depth 8 where the RTL gave 1.26: phase-locked lidars fell into step or out of
it on timing that the model leaves out. The testbench's phase_locked run measures the case on the RTL
at the delivered depth (3.077 points per cycle).

The partition was synthesized at each depth from the same RTL (commit bf0d914 with only the package
parameter changed) and the same flow SDC, at the SS corner with LVT, RVT and SLVT cells, by the
synthesis script in tools/. The depth moves the flop count by about 210 flops a step, and the
synthesis tool's timing-driven choices in the lane move the rest of the count by more than that, so
the cell count is not monotonic in the depth.

=====  ======  =====  ============  =============  ====================
depth  cells   flops  cell area     SLVT cells     reaches 2.4
=====  ======  =====  ============  =============  ====================
2      32,469  5,649  4,517.8 um2   4,508 (13.9%)  not in every pattern
3      31,186  5,865  4,479.5 um2   4,660 (14.9%)  yes
4      31,629  6,073  4,573.8 um2   4,279 (13.5%)  yes
8      32,838  6,897  4,871.9 um2   4,624 (14.1%)  yes
=====  ======  =====  ============  =============  ====================

Depth 3 stays: of the synthesized depths that reach 2.4 in every pattern it lies nearest 27,000
cells. Depths 5 to 7 were not synthesized; they hold about 210 flops a step more than depth 4. An
earlier sweep on the RTL before the bank and lane fixes gave 29,444 cells at depth 2 and 31,498 at
depth 4, and had set depth 2; this sweep replaces it. The workload run of the testbench measures
2.998 points per cycle at depth 3, where the study estimates 2.966.

Every depth stays above the 27,000-cell estimate, by 15% at depth 3. The lane alone is about 20,300
cells (transform 6.9k, azimuth CORDIC 6.0k, elevation CORDIC 5.6k). The count is reported as it is,
not forced towards the estimate.
