Top placement
=============

The first placement of ``tarbert_rib`` met clk_core after repair, but shift mode failed by about
2.3 ns on the scan ports. The tester changes scan data in a 4 ns window after each edge of
``test_shift_clock`` (ring state 0). With the partitions' chains wired straight to the ports,
``test_scan_in[12:19]`` reached partition 1, whose phase clock rises 2.5 ns after phase 0, inside that
window (setup -2.0 ns), and ``test_scan_out[28:35]`` left partition 3, whose clock rises at 7.5 ns,
after the window in which the tester samples (-2.3 ns). No constraint can mend this honestly, since
the window is the tester's.

The fix is in the RTL: ``rib_scan_retime`` puts one phase-0 register on each partition chain's input
and output at the top. Phase p then captures the input 2.5p ns after phase 0 launched it, and phase 0
captures each output 10 - 2.5p ns after phase p launched it, so every port is timed against phase 0
alone and every chain of a partition grows by the same one register. The 64 registers are test data
path and stay out of the top's own chains.

=================================================  =========  ==========  ==========  =============
run                                                clk_core   shift       capture     hold buffers
=================================================  =========  ==========  ==========  =============
scan ports straight to the partitions              met        -2.3 ns     not read    not read
phase-0 scan registers, depth 2 partition views    +87.6 ps   +1.40 ns    +3.27 ns    49
phase-0 scan registers, depth 3 views (542f11c)    +124.8 ps  not read    not read    36
=================================================  =========  ==========  ==========  =============

At global placement the depth 3 run read -187.7 ps and -1.23 ns total before repair; repair and
detailed placement closed it. The tester's port window has +5.25 ns of slack in shift (depth 2 run).
Not yet run: the clock tree, where the tester inputs timed from ``test_shift_clock`` will need hold
attention once the tree delays the internal clocks, routing, and sign-off timing.

The placed top is drawn in ``tarbert_rib_placed.png`` (cell density over the floorplan).
