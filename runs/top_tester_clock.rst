Tester clock from the register tree
===================================

The first full pass (`First full pass <first_full_pass.rst>`_) found that ``test_shift_clock`` left the
shift clock generator at 408 ps (SS), ahead of the clock tree, while phase 0 reached the top's
registers near 800 ps. Every input that the tester times against it then needed about 0.4 ns of hold
delay, and the flow SDC, which cannot see the test modes, padded the scan inputs against ``clk_core``
instead, past their 1 ns functional bound. The first ECO (`Top timing ECO <top_eco.rst>`_) mended both
on the layout by delaying the forwarded clock by three cells and trimming the scan inputs. This run
settles the cause in the RTL and the flow, and is the top's signed-off layout.

Changes
-------

=========================================  =====================================================================
change                                     commit
=========================================  =====================================================================
``test_shift_clock`` is the core clock     3070d7b; an AND2 kit cell (``u_tester_clock.u_gate``) on the core
after its mux, gated by ``test_mode``      clock replaces the ring flop's AND in the generator; the shift and
                                           capture SDCs create it from the core mux's phase input with
                                           ``clk_shift0`` as master
ingest word without the reserved bits      3070d7b; bits 60:48 are no longer registered (52 flops), the FIFO
                                           word holds 0 there, and bits 61:48 of every beat are listed as
                                           unread inputs
gate hung on the register tree             6de5031; the tree step holds the gate out of the tree builder,
                                           moves it beside the cell that drives the port, and feeds it through
                                           a buffer of its own from the nearest net of the core tree that drives
                                           leaf buffers, as the FIFO clock pins are fed
scan ports at the tree's mean arrival      6de5031; the flow SDC times ``test_scan_in`` and ``test_scan_out``
                                           against ``clk_core`` at its mean register arrival
ECO pads outputs, adds no clock cells      a1770d6; ``ECO_CLOCK_CELLS = 0``, an output is padded ahead of its
                                           port buffer, and the delay cells' delay is taken from their
                                           instances
=========================================  =====================================================================

The partition's synthesis now reads only the partition's own sources (888163b). Its netlist from the
shorter list was identical to the one before, so the routed partition stands.

Results
-------

The top was rebuilt from synthesis (15,079 cells, against 15,154 before) with the routed partition's
views, on 8 threads, and the stages from placement to GDS took about 5 minutes. The routed layout,
before the ECO, read in sign-off's slack check::

  fail hold/shift/SS: -0.11186 ns, u_ingest3.tready_q$_DFF_P_/QN to u_lane_sync.offset_q[1]$_DFF_P_/SI; 54 of 19501 endpoints miss
  fail output_hold/shift/SS: -0.018058 ns, u_status.count_q[6]$_DFF_P_/QN to status_count[6]; 4 of 314 endpoints miss
  figures: setup_slack_ns=0.008905 hold_slack_ns=-0.11186

The tester-timed inputs and the functional scan bound no longer fail. What is left is the scan links
and synchronizer first stages from ``clk_ingest`` registers into ``clk_core`` registers, whose trees
differ by about 100 ps when both carry ``clk_shift0``, and four outputs. In the worst output path the
register is clocked at 557 ps and ``test_shift_clock`` leaves the port at 762 ps, of which the gate
and the port buffer (``HB1xp67``, 89 ps at a 149 ps slew) take 116 ps.

The ECO (``make eco-top``) then reported::

  [INFO FLW-0900] 102 scan input hold cells to remove
  [INFO FLW-0903] 61 pins to pad, 0 left
  [INFO FLW-0909] 102 cells removed, 114 added, 111 nets rerouted

and the detailed route ended with no violation. A first run of it removed the delay cells at
``test_scan_in[0]`` and ``test_scan_in[2]``, which were those ports' only buffers, and sign-off's
electrical check failed ``port_buffers``; a delay cell at a port now stays.

==============================  =================  =================  ==============
figure                          first ECO layout   this layout,       this layout,
                                (6d8cf6d)          before the ECO     after the ECO
==============================  =================  =================  ==============
func setup, SS                  +35.9 ps           +8.9 ps            +8.1 ps
hold, worst mode and corner     +6.4 ps            -111.9 ps          +0.7 ps
test-mode hold misses (SS)      0                  54 + 4 outputs     0
cells added by the ECO          433 (273 removed)                     114 (102 removed)
tester clock cells by the ECO   3                                     0
==============================  =================  =================  ==============

Own checks on this layout (``make measure``, 2 threads):

=======  ======  =========  =========  ==============  =============
mode     corner  setup WNS  hold WNS   boundary setup  boundary hold
=======  ======  =========  =========  ==============  =============
func     slow    10.14 ps   19.16 ps   102.59 ps       113.46 ps
func     fast    229.12 ps  8.37 ps    536.77 ps       47.59 ps
shift    slow    599.49 ps  5.25 ps    1314.73 ps      131.89 ps
shift    fast    806.51 ps  5.15 ps    1764.56 ps      55.66 ps
capture  slow    599.49 ps  5.25 ps    3623.20 ps      88.25 ps
capture  fast    806.51 ps  5.15 ps    4340.49 ps      45.37 ps
=======  ======  =========  =========  ==============  =============

Flat timing now passes in every mode and corner; on the first ECO's layout it had failed test-mode
hold. SLVT is 8.19% of the top's cells, hold cells 1.44% of its cell area (1.16% in func), and static
IR in shift at 1.25 times its power is 0.644% (VDD) against 2.4%.

Whole sign-off
--------------

Both levels went through the whole sign-off at commit a1770d6, the partition first (11 minutes, 8
threads) and then the top (49 minutes, DRC being 26 of them), each with ``--record``::

  SIGNOFF PASS rib_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: bench_points_per_cycle=2.664 synth_cells=30935 cell_area_um2=5271.1 power_mw=25.39 setup_slack_ns=0.02297 hold_slack_ns=0.009427

  PASS  slack        63 of 63 items passed, 252 s
  PASS  ir           2 of 2 items passed, 568 s       (VDD 1.527% against 1.92%, VSS 1.334%)
  PASS  mutants      2 of 2 items passed, 1231 s      (30 of 30 caught; control 20 of 20)
  PASS  drc          3 of 3 items passed, 1570 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: bench_points_per_cycle=2.664 synth_cells=15071 cell_area_um2=3759.3 wire_length_um=3.5121e+05 power_mw=113.24 period_ns=1 setup_slack_ns=0.008103 hold_slack_ns=0.000683
  SIGNOFF PASS tarbert_rib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Coverage in that run was 99.7% of lines and 98.9% of branches. Power is 113.2 mW at TT, of which 107.0 mW
is in the macros: each partition counts with the 25.39 mW of its own run, and each FIFO with what its
typical view and the configuration state, so the figure is an estimate. The rows are in ``runs/signoff.csv``.

Open
----

- Functional setup at the top is thin (+8.1 ps at SS in sign-off, +10.1 ps flat) and hold after the
  ECO is +0.7 ps. Both pass, with no margin for a later edit.
- The ``clk_ingest`` and ``clk_core`` trees are not balanced for the test modes, which the ECO pads at
  61 pins. Balancing their insertion at the roots in the tree step would remove most of that.
- The port buffer on ``test_shift_clock`` is a weak delay cell (``HB1xp67``). Repair put it there: it
  was a ``BUFx6f`` after placement, and the tree step's repair, which sizes cells with slack for area,
  shrank it, as the flow SDC gives that port only a 1 ns bound. A trial on a copy of the top set a
  ``BUFx4f`` there as the tree was built, kept it from repair and took hold at that port out of the
  flow SDC. The ECO then padded 54 pins instead of 61, but sign-off's slack check of that layout failed
  in functional mode, by -5.2 ps of setup from ``readout_tready`` to the clock gate of
  ``u_readout.gen_ring[3]`` (SS) and -0.8 ps of hold at ``u_ingest3.in_word_q[7]`` (FF), paths that
  the change does not touch but whose placement it moved. It was not adopted; it needs the ECO to
  mend functional setup as well.
