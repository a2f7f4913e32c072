Bank queue depth
================

``BANK_QUEUE_DEPTH`` is the depth nearest 27,000 partition cells among those at which the queue
study reaches 2.4 points per cycle. The study (*Bank queue depth study*, this folder) reaches 2.4
at depths 2 and 3 with the registered full flag that ``rib_bank_queue`` builds, and at no deeper
queue, because the aimed interleaved pattern keeps four phase-locked lidars bunched behind one bank
once a queue can hold them all.

The partition was synthesized at each depth from the same RTL (commit bf0d914 with only the package
parameter changed) and the same flow SDC, at the SS corner with LVT, RVT and SLVT cells, by the
synthesis script in tools/. The depth moves the flop count by about 210 flops a step, and the
synthesis tool's timing-driven choices in the lane move the rest of the count by more than that, so
the cell count is not monotonic in the depth.

=====  ======  =====  ============  =============  ===========
depth  cells   flops  cell area     SLVT cells     reaches 2.4
=====  ======  =====  ============  =============  ===========
2      32,469  5,649  4,517.8 um2   4,508 (13.9%)  yes
3      31,186  5,865  4,479.5 um2   4,660 (14.9%)  yes
4      31,629  6,073  4,573.8 um2   4,279 (13.5%)  no
8      32,838  6,897  4,871.9 um2   4,624 (14.1%)  no
=====  ======  =====  ============  =============  ===========

Depth 3 is chosen: of the two depths that reach 2.4 it lies nearer 27,000 cells. An earlier sweep on
the RTL before the bank and lane fixes gave 29,444 cells at depth 2 and 31,498 at depth 4, and had
set depth 2; this sweep replaces it. The workload run of the testbench measured 2.663 points per
cycle at depth 2 and 2.664 at depth 3.

Every depth stays above the 27,000-cell estimate, by 15% at depth 3. The lane alone is about 20,300
cells (transform 6.9k, azimuth CORDIC 6.0k, elevation CORDIC 5.6k). The count is reported as it is,
not forced towards the estimate.
