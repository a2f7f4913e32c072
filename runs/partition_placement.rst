Partition placement
===================

The first placement of ``rib_partition`` with repair ended at -111.4 ps worst slack and -293.8 ns
total, with about 6,000 failing endpoints. Nearly all of them were the scan-enable pins of the scan
flops and the test-enable pins of the clock gates: the flow SDC gave ``test_scan_en`` a 700 ps input
delay at 1 GHz, which leaves 300 ps to fan out to about 6,000 pins whose setup alone is 65 ps at SS.
Repair then judged the target out of reach and stopped early on the data paths as well, so the
lane's deepest stages also showed as failing (zK multiply -97 ps, two CORDIC micro-rotations -88 ps,
transform sums -81 ps).

The scan enable is not a 1 GHz signal. The top's shift clock generator changes it only in the
middle of a revolution in which every phase clock is held low, at least 5 ns from any phase edge, and
an assertion in ``rib_shift_clock`` checks this in every simulation. The flow SDC therefore carries
a multicycle of 5 (setup) and 4 (hold) from ``test_scan_en``, with that reason written above it.
The sign-off SDCs hold ``test_scan_en`` by case analysis in each mode and need no exception.

Two further changes came from reading the layout: an inclusive region keeps the lane's cells on the
spine side (without it the placer spread the azimuth CORDIC across the band between the bank rows),
and the floorplan and repair steps bar the weak cells that synthesis bars, which repair had used
about 10,700 times.

=====================================  ==========  ==========  ============  ======  ====
run                                    WNS         TNS         cells, taps   util.   SLVT
=====================================  ==========  ==========  ============  ======  ====
scan enable at 700 ps, 1 GHz           -111.4 ps   -293.8 ns   35,217 2,998  53.3%   8.7%
multicycle, depth 2                    +14.7 ps    0           34,168 2,962  52.7%   8.0%
multicycle, depth 3 (commit 542f11c)   +26.3 ps    0           32,420 2,962  52.4%   9.2%
=====================================  ==========  ==========  ============  ======  ====

The depth 3 run meets the goal of worst setup slack no worse than -50 ps at placement, with scan
flops, clock gates, OCV and uncertainty in. Its hold is met with 10 hold buffers. Not yet run at this
stage: the clock tree (see *Partition clock tree trial*), routing and any sign-off timing with
extracted parasitics.
