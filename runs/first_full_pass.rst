First full pass
===============

Both levels were taken from the RTL through scan, clock trees, routing and GDS, and each went through
the whole sign-off in every mode and corner. ``rib_partition`` passes (SIGNOFF PASS, layout of commit
efd2be5, runs 4 and 5 of `Partition clock tree and routing <partition_route.rst>`_). ``tarbert_rib``
was routed with the routed partition's views and GDS and failed its whole run of 16:17 on the layout
of `Top clock tree and routing <top_route.rst>`_, with 24 checks passing.

Failing items by class
----------------------

==========  ===============  ===============================================================================
class       level            result
==========  ===============  ===============================================================================
setup       partition        met, +23.0 ps (func, SS)
setup       top              met in the flow (+44.8 ps) and in sign-off (+32.8 ps) under a 4 ns functional
                             bound on the scan inputs; -301 ps on 34 scan inputs under the specification's
                             1 ns bound (slack run of the same layout)
hold        partition        met, +9.4 ps (FF)
hold        top              -211 ps in shift and capture at SS (-160 TT, -135 FF), 98 and 246 endpoints
electrical  both             pass (slew, capacitance, fanout, port buffers)
routing     both             no overflow over the real capacity, no router violation
antenna     both             not applicable: the kit has no antenna rules
DRC         both             pass
LVS         both             pass
IR          both             partition 0.255% against 0.48%, top 1.53% against 1.92%; shift at 1.25 times
                             its power 0.132% and 0.644% (own check)
function    partition        pass: bench, coverage, mutants, gate-level simulation, equivalence
function    top              gate-level shift test tripped a bank check in the partition RTL, since
                             stopped in shift (commit d6b9342); ``ingest<i>_tdata[61]`` unread and not
                             listed, since listed (commit a21173e)
sdc         top              the 4 ns functional bound on the scan data ports exceeded the specification's
                             1 ns limit on set_max_delay; set back (commit fa4595e)
==========  ===============  ===============================================================================

Worst paths
-----------

.. code-block:: text

   fail hold/shift/SS: -0.21067 ns, status_select[0] to u_status.select_q[0]$_DFF_P_/D; 98 of 19709 endpoints
   fail hold/capture/SS: -0.21067 ns, status_select[0] to u_status.select_q[0]$_DFF_P_/D; 246 of 19709 endpoints
   fail setup/func/SS: -0.30102 ns, test_scan_in[22] to u_scan_retime.scan_in_q[18]/D; 34 of 13485 endpoints

Flat timing of the whole chip (`Own checks <own_checks.rst>`_) sorts the 249 hold misses in capture
at SS: 151 cross a partition boundary (partitions 1 to 3 launch on their own phase clocks, 150 to
164 ps ahead of the top's registers on ``clk_shift0``, worst -70 ps), 38 are the tester input
``status_select``, and 60 are top scan links from ``clk_ingest`` registers to ``clk_core`` registers.

Diagnosis
---------

The tester drives its inputs against ``test_shift_clock``, which leaves the generator at 408 ps,
ahead of the clock tree, while phase 0 reaches the top's registers at 793 ps (shift, SS). Every
tester-timed input thus needs about 0.4 ns of hold delay, and the flow, whose SDC holds the clock
muxes in functional mode, never sees that requirement. The same flow SDC times the scan inputs
against ``clk_core`` with no delay outside, so hold repair padded each with 13 or 14 delay cells
(1.32 ns at SS), which then broke the 1 ns functional bound. In the test modes ``clk_ingest`` and
``clk_core`` registers share ``clk_shift0`` through two trees that differ by about 150 ps, and the
partitions' phase muxes put partitions 1 to 3 ahead of the top.

Congestion and layout
---------------------

The first global route of the top overflowed by 4,931 tracks, all in the two 12.5 um lanes beside
the keep-out, where the north partitions' links run on the vertical layers; with 10% kept back on
M3, M5 and M7 the final route had no overflow over the real capacity. No congestion map was
committed; the routed layouts are in ``tarbert_rib_layout.png`` and ``partition_layout.png``.

After the ECO
-------------

A scripted ECO stage on the routed top (`Top timing ECO <top_eco.rst>`_) delays the forwarded
tester clock by three cells, takes 273 surplus hold cells off the scan inputs and pads 239 pins
where the test modes missed hold, only where functional setup keeps 25 ps. Sign-off then reads
+35.9 ps of setup and +6.4 ps of hold, and the whole run passed every check it finished (27). It was
stopped during DRC, so the top has no verdict yet.

Next
----

- Run the whole sign-off of the top after the ECO to its end, and record its figures.
- Forward ``test_shift_clock`` from the phase-0 tree, so that the tester's clock leaves with the
  registers' insertion delay (an RTL and clock-tree change), and give the flow a test-mode SDC so
  that hold repair sees the shift paths, which the ECO now mends by hand.
- Balance ``clk_ingest`` against ``clk_core`` and the partitions' phase muxes against ``clk_shift0``
  in the test modes, which would spare most of the ECO's padding.
- Stop the ingest word register carrying the reserved beat bits 60:48, then freeze the RTL.

Outcome
-------

The tester clock was then forwarded from the phase-0 tree (RTL commit 3070d7b, flow commit 6de5031),
and both levels passed the whole sign-off at commit a1770d6, with flat timing passing in every mode
and corner (`Tester clock from the register tree <top_tester_clock.rst>`_).
