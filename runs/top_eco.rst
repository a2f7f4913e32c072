Top timing ECO
==============

This record is of the first ECO, on the layout of commit 6d8cf6d, whose tester clock left the shift
clock generator ahead of the tree. The signed-off layout forwards that clock from the register tree
instead, and its ECO adds no clock cells (`Tester clock from the register tree <top_tester_clock.rst>`_).

The routed ``tarbert_rib`` missed two sets of sign-off paths that its layout could settle without a new
route. In functional mode the 34 scan inputs into ``u_scan_retime.scan_in_q`` exceeded their 1 ns bound
by up to 301 ps at SS, because hold repair against ``clk_core`` had padded each with 13 or 14 delay
cells. In shift and capture, hold was missed by up to 211 ps at SS on the inputs that the tester times
against ``test_shift_clock`` and on scan links from ``clk_ingest`` registers into ``clk_core`` registers,
whose trees differ by about 150 ps. The ECO mends both by cell edits on the routed database, and
``make eco-top`` applies it.

Stage
-----

``flow/tarbert_rib/eco.tcl`` runs in two steps, and ``flow/tarbert_rib/eco.mk`` calls them:

#. Measure: the routed database (``5_route.odb``, which the flow's later stages leave as it is) is
   extracted, and one session for each mode and corner reads it with the mode's sign-off SDC. Each
   writes a table of hold misses and near misses (with whether the path starts at a port), every scan
   input path with the delay of each delay cell on it, the worst hold at the outputs, and the
   functional setup slack at every pin that the test modes may pad.
#. Edit: the tables decide the edits, which are made on the routed database. Unchanged cells are
   LOCKED around detailed placement, the changed nets lose their wires, and an incremental global
   route, detailed route, antenna check, fill and ``global_connect`` follow. The flow's final report
   and GDS merge then run as flow variant ``eco``, and their results replace the final database, DEF,
   netlist, SPEF and GDS of the base variant, ``6_final.def`` and ``6_final.gds`` of the level and the
   hand-off files.

Since the stage starts from the routed database each time, running it again gives the same layout
(the DEF of a second run on the copy was the same as the first's).

=====================  ==========================================================================
edit                   rule
=====================  ==========================================================================
tester clock           three ``HB4xp67`` between ``output612`` and ``test_shift_clock``
scan input trimming    ``hold*`` cells removed, largest first, while each scan input keeps 20 ps of
                       hold at every corner in both test modes
padding                a chain of ``HB*xp67`` cells at each pin that still misses 5 ps of hold,
                       only where functional setup keeps 25 ps at every corner
=====================  ==========================================================================

The tester-timed inputs could not be padded at their pins. Their capture registers are clocked about
400 ps after ``test_shift_clock`` leaves the generator, while the functional SDC leaves
``status_select`` 206 ps and ``readout_tready`` 36 to 155 ps of setup at SS. Delaying the forwarded
clock instead moves the tester's reference nearer the registers' own edge, which adds the same amount
to the hold of every input and takes it from the hold of every output. The outputs had 381 ps (SS) and
210 ps (FF) of hold at sign-off, and three cells take 283 and 135 ps of it. Hold repair's delay cells are named
``hold_eco_N`` and their nets ``net_hold_eco_N``.

The layout's own timer reads hold in the test modes 10 to 30 ps worse than sign-off, since it credits
less of the common clock path where a generated clock is involved (-232.9 against -210.7 ps on
``status_select[0]`` at SS, with the same parasitics). The 5 ps hold margin comes on top of that.

Results
-------

The stage ran on a copy of the routed top in 45 s. The edit step reported::

  [INFO FLW-0897] tester clock later by 229.2 ps at SS, output hold 105.0 ps
  [INFO FLW-0897] tester clock later by 112.3 ps at FF, output hold 73.3 ps
  [INFO FLW-0900] 273 scan input hold cells to remove
  [INFO FLW-0903] 239 pins to pad, 0 left
  [INFO FLW-0909] 273 cells removed, 433 added, 407 nets rerouted

The detailed route ended with no fault. Sign-off's slack, electrical and routing checks on that layout::

  PASS  routing      5 of 5 items passed, 260 s
  PASS  electrical   19 of 19 items passed, 262 s
  PASS  slack        63 of 63 items passed, 262 s
  figures: wire_length_um=3.7539e+05 period_ns=1 setup_slack_ns=0.035884 hold_slack_ns=0.00637

=============================  ======  ==========  ==========
slack (ps)                     corner  before      after ECO
=============================  ======  ==========  ==========
func setup                     SS      -301        +35.9
func setup                     TT      +163        +164.4
func setup                     FF      +232        +231.7
func hold                      SS      +21.2       +21.2
func hold                      FF      +8.1        +8.1
shift hold                     SS      -210.7      +21.2
shift hold                     TT      -160.4      +12.3
shift hold                     FF      -135.2      +8.1
capture hold                   SS      -210.7      +10.1
capture hold                   TT      -160.4      +11.0
capture hold                   FF      -135.2      +6.4
shift and capture setup        SS      +555.0      +555.0
=============================  ======  ==========  ==========

The ports on either side of the tester clock, by sign-off on the copy:

=================================================  =======  ======  =========  ==========
paths                                              check    corner  before     after ECO
=================================================  =======  ======  =========  ==========
``test_scan_in`` to ``u_scan_retime``              setup    SS      -301       +583.2
``test_scan_in`` to ``u_scan_retime``              hold     FF      +210.7     +27.2
tester-timed data inputs                           hold     SS      -210.7     +71.5
tester-timed data inputs                           hold     FF      -135.2     +20.3
outputs (worst ``readout_tdata[2]``)               hold     SS      +381.4     +98.2
outputs (worst ``readout_tdata[2]``)               hold     FF      +209.8     +74.8
=================================================  =======  ======  =========  ==========

Hold is that of shift mode, which capture equals on these paths. Setup is functional, with the 1 ns bound.

=============================  ==========  ==========
layout                         before      after ECO
=============================  ==========  ==========
cells, taps and fill aside     22,229      22,389
cell area                      3,820.4     3,830.3 um2
hold cells (``hold*``)         1,102       1,262
hold cells, share of area      2.084%      2.337%
router faults                  0           0
=============================  ==========  ==========

The figures before are sign-off's, but for functional setup, which its run timed with a 4 ns bound on
the scan inputs; those are from the layout's timer with sign-off's parasitics and the present 1 ns bound.
The worst functional setup path after the ECO is the one that was second before it, from
``readout_tready`` to the clock gate enables of ``u_readout``.

Applied layout
--------------

The stage was applied to the level's build with ``make eco-top THREADS=4
TOP_VIEWS=build/partition_views_routed -o build/tarbert_rib/results/asap7/tarbert_rib/base/5_route.odb``.
The ``-o`` keeps the routed database as it is: ``rtl/rib_bank.sv``, which only the partition uses, changed
after the top was synthesized, and the synthesis stamp would otherwise rebuild the top from the start.
The edits and the DEF were those of the copy. The whole sign-off of the top was then run with the
routed partition's views and ``--record``::

  PASS  slack        63 of 64 items passed, 494 s
        fail pending/*: nothing fails under the pending row tarbert_rib:slack: remove the row

Every timing item passes, and the one failure asks for the open item on slack to be closed.

The run was stopped after 43 minutes, with the design rule check at 210 of its 244 windows, so it
gave no verdict and wrote no record. By then it had passed lock, placement, size, structure, grid,
equiv, design, crossings, routing, lvs, rtl, macros, electrical, parasitics, corners, power, bench,
coverage, ir, clocks, constrained, exceptions, sdc, gatesim and mutants; frozen, rebuilt and antenna
had nothing to judge. Drc, levels, goals and record did not report. The router found no fault, and the
design rule check of the layout before the ECO passed.

With the pending row removed, a run of the slack, levels and goals checks on the same layout
gave::

  PASS  slack        63 of 63 items passed, 110 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: period_ns=1 setup_slack_ns=0.035884 hold_slack_ns=0.00637

Its goals check could not judge ``bench_points_per_cycle``, which only the bench check measures and
which that run left out.

Bad inputs
----------

==========================================  ==================================================================
input                                       result
==========================================  ==================================================================
``ECO_CLOCK_CELLS=5``                       ``[ERROR FLW-0898] delaying the tester clock by 5 cells leaves
                                            output hold at -63.9 ps at SS``, exit 1, nothing written
a SPEF that does not exist                  ``[ERROR FLW-0891] missing input .../base/none.spef``, exit 1
==========================================  ==================================================================

Not checked
-----------

The whole sign-off of the applied layout did not finish, so its design rule check and the record
are still to be run. Equivalence compares with the scan enable and ``test_mode`` low, so the scan paths that the ECO
padded or trimmed are proved only as buffers. The edit step takes each cell's delay as measured on the
scan inputs and adds delays linearly, so its own figures are estimates until the layout is timed again.
