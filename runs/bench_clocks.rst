The testbench's own clocks
==========================

Until commit 5bac4c4 the testbench set ``clk_ingest`` and ``clk_test`` to 1.333 and 2.5 times
``+period_ns``, so at the 1.1 GHz grade (0.909 ns) it ran them at 1.212 and 2.273 ns. Sign-off's bench
check of ``tarbert_rib-1100mhz`` failed its two clock items, its power check refused the workload's
``clk_ingest`` period, and its ir check, which needs the power figure, could not run. The four items
stood in ``signoff/pending``. Commit 5bac4c4 lets ``+period_ns`` set ``clk_core`` alone::

        core_clock.set_period(period_ns);
   -    ingest_clock.set_period(1.333 * period_ns);
   -    test_clock.set_period(2.5 * period_ns);
   +    ingest_clock.set_period(1.333);
   +    test_clock.set_period(2.5);

No run, check, case, watchdog, tolerance or stimulus changed with it.

At 1.0 GHz
----------

Sign-off's bench of ``tarbert_rib`` (``signoff run signoff/tarbert_rib.toml --only bench``) was run on
the testbench of c417715 (before) and of 5bac4c4 (after), with the same RTL. The table is the output of
``scripts/bench/compare_clocks.py`` on the two bench folders. The script compares every line of each
run's log, apart from the simulator's wall-time and allocation lines, and exits 1 on any other
difference; here it exited 0.

============  =========================================================  =========================================================  ===============  =================  ==============  ================  ==========
run           clock line, before                                         clock line, after                                          clk_core cycles  clk_ingest cycles  readout frames  points_per_cycle  logs equal
============  =========================================================  =========================================================  ===============  =================  ==============  ================  ==========
workload      clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  19766 / 19766    14828 / 14828      2 / 2           2.664 / 2.664     yes
geometry      clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  7616 / 7616      5713 / 5713        2 / 2           - / -             yes
ties          clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  9858 / 9858      7395 / 7395        2 / 2           - / -             yes
config        clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  7492 / 7492      5620 / 5620        2 / 2           - / -             yes
readout       clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  39901 / 39901    29933 / 29933      9 / 9           - / -             yes
markers       clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  21106 / 21106    15833 / 15833      6 / 6           - / -             yes
ingest_reset  clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  24427 / 24427    18324 / 18324      8 / 8           - / -             yes
core_reset    clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  12787 / 12787    9592 / 9592        4 / 4           - / -             yes
status        clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  22407 / 22407    16809 / 16809      6 / 6           - / -             yes
shift         clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  clk_core 1.000 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  8465 / 8465      6350 / 6350        4 / 4           - / -             yes
============  =========================================================  =========================================================  ===============  =================  ==============  ================  ==========

At the 1.1 GHz grade
--------------------

The same two testbenches under ``signoff run signoff/tarbert_rib.toml -D grade=-1100mhz --only bench``.
Before, the bench check was open on ``clock/clk_ingest`` ("period_ns is 1.333; the runs applied 1.212
ns") and ``clock/clk_test`` (2.273 ns); after, it passed 15 of 15 items. The clk_ingest cycle counts are
those that sign-off's clock probe printed; before the change it printed 0 for every run. The script
exited 1 here, as the logs differ by design.

============  =========================================================  =========================================================  ===============  =================  ==============  ================  ==========
run           clock line, before                                         clock line, after                                          clk_core cycles  clk_ingest cycles  readout frames  points_per_cycle  logs equal
============  =========================================================  =========================================================  ===============  =================  ==============  ================  ==========
workload      clk_core 0.909 ns, clk_ingest 1.212 ns, clk_test 2.273 ns  clk_core 0.909 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  19766 / 19766    0 / 13478          2 / 2           2.664 / 2.664     no
geometry      clk_core 0.909 ns, clk_ingest 1.212 ns, clk_test 2.273 ns  clk_core 0.909 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  7616 / 7618      0 / 5194           2 / 2           - / -             no
ties          clk_core 0.909 ns, clk_ingest 1.212 ns, clk_test 2.273 ns  clk_core 0.909 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  9858 / 9860      0 / 6723           2 / 2           - / -             no
config        clk_core 0.909 ns, clk_ingest 1.212 ns, clk_test 2.273 ns  clk_core 0.909 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  7492 / 7492      0 / 5108           2 / 2           - / -             no
readout       clk_core 0.909 ns, clk_ingest 1.212 ns, clk_test 2.273 ns  clk_core 0.909 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  39903 / 40711    0 / 27761          9 / 9           - / -             no
markers       clk_core 0.909 ns, clk_ingest 1.212 ns, clk_test 2.273 ns  clk_core 0.909 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  21106 / 21118    0 / 14400          6 / 6           - / -             no
ingest_reset  clk_core 0.909 ns, clk_ingest 1.212 ns, clk_test 2.273 ns  clk_core 0.909 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  24427 / 24474    0 / 16689          8 / 8           - / -             no
core_reset    clk_core 0.909 ns, clk_ingest 1.212 ns, clk_test 2.273 ns  clk_core 0.909 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  12787 / 12817    0 / 8740           4 / 4           - / -             no
status        clk_core 0.909 ns, clk_ingest 1.212 ns, clk_test 2.273 ns  clk_core 0.909 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  22397 / 22532    0 / 15365          6 / 6           - / -             no
shift         clk_core 0.909 ns, clk_ingest 1.212 ns, clk_test 2.273 ns  clk_core 0.909 ns, clk_ingest 1.333 ns, clk_test 2.500 ns  8465 / 8511      0 / 5803           4 / 4           - / -             no
============  =========================================================  =========================================================  ===============  =================  ==============  ================  ==========

The power and ir checks of the grade's top then ran on the layouts of the clean sign-off of 6d76676
(``--only bench,power,ir``): power passed its 4 items at 124.83 mW and ir its 2 items. The whole
sign-off of the four configurations is recorded in *Release 1.1*: the clean sign-off of ba55ddf
passed all four, with the bench's 15 items, the power check's 4 and the ir check's 2 at
``tarbert_rib-1100mhz`` (124.88 mW, VDD drop 1.6854%).
