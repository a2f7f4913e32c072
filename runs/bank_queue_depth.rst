Bank queue depth
================

``BANK_QUEUE_DEPTH`` is the depth nearest 27,000 partition cells among those at which the queue
study reaches 2.4 points per cycle. The study (*Bank queue depth study*, this folder) models the
bank arbitration in which the input that wins a bank keeps first place for up to four grants in a
row (``BANK_KEEP_GRANTS``), with the registered full flag that ``rib_bank_queue`` builds.

Under that arbitration every depth from 2 to 8 reaches 2.4 when the four lidars fire one channel
order (runs of one, two or four points on one bank), sweeping or aimed at one partition,
phase-locked or at random phases: 2.994 at the lowest. No depth reaches 2.4 when lidars of
different orders aim at one partition at random phases: 2.033 to 2.040 with ascending and pairs,
1.722 to 1.970 with ascending, pairs and four-block. The heads of such lidars stay within one or
two banks of each other and keep three or four of the eight banks busy. That shortfall is the
arbitration's: no depth lifts it to 2.4, and it stays open.

The arbitration was changed because the round robin that starts after the last winner kept
phase-locked lidars in step: they finished their runs on one bank together and met again at the
next, so only one or two banks were busy. Four phase-locked lidars firing the four-block order at
one partition gave 1.62 points per cycle at depth 3 and 1.26 at depth 8 on the RTL, and the study's
aimed pairs pattern gave 2.000 at depth 4 and 1.601 at depths 5 to 8 (the record as of ad2989b),
so only depths 2 and 3 reached 2.4. In the model that arbitration did better on mixed orders: at
depth 3, 2.884 for ascending with pairs and 2.767 with all three orders. For the RTL's four-block
case the model gives it 1.231 at depth 8, as the RTL does, but 2.739 at depth 3, where the RTL gave
1.62: under that rule phase-locked lidars fall into step or out of it on timing that the model
leaves out. The figures of the new arbitration are to be confirmed on the RTL.

The partition was synthesized at each depth from the same RTL (commit bf0d914 with only the package
parameter changed) and the same flow SDC, at the SS corner with LVT, RVT and SLVT cells, by the
synthesis script in tools/. The depth moves the flop count by about 210 flops a step, and the
synthesis tool's timing-driven choices in the lane move the rest of the count by more than that, so
the cell count is not monotonic in the depth.

=====  ======  =====  ============  =============  ==============  ==================
depth  cells   flops  cell area     SLVT cells     2.4, one order  2.4, mixed orders
=====  ======  =====  ============  =============  ==============  ==================
2      32,469  5,649  4,517.8 um2   4,508 (13.9%)  yes             no
3      31,186  5,865  4,479.5 um2   4,660 (14.9%)  yes             no
4      31,629  6,073  4,573.8 um2   4,279 (13.5%)  yes             no
8      32,838  6,897  4,871.9 um2   4,624 (14.1%)  yes             no
=====  ======  =====  ============  =============  ==============  ==================

Depth 3 stays: every depth reaches 2.4 for lidars of one order, and of the synthesized depths 2,
3, 4 and 8 depth 3 lies nearest 27,000 cells. Depths 5 to 7 were not synthesized; they hold about
210 flops a step more than depth 4. For mixed orders no depth reaches 2.4, so none can be chosen. An
earlier sweep on the RTL before the bank and lane fixes gave 29,444 cells at depth 2 and 31,498 at
depth 4, and had set depth 2; this sweep replaces it. Under the old arbitration the workload run of
the testbench measured 2.663 points per cycle at depth 2 and 2.664 at depth 3, where the study
estimated 2.669 and 2.670; under the new one the study estimates 2.966 at both.

Every depth stays above the 27,000-cell estimate, by 15% at depth 3. The lane alone is about 20,300
cells (transform 6.9k, azimuth CORDIC 6.0k, elevation CORDIC 5.6k). The count is reported as it is,
not forced towards the estimate.
