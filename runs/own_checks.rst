Own checks
==========

The sign-off command judges each level alone. The scripts in ``scripts/measure/`` measure what it
leaves out: timing of the whole chip with the partition's netlist in place of its timing view, the
SLVT and hold-buffer shares of each level, the static drop in shift mode, and the clock arrival at
the registers on both sides of every partition port. ``make measure`` runs them all and fails when
any of them fails. ``scripts/measure/judge.py`` reads the reports and gives each verdict.
``MEASURE_STAGE=placed`` takes the placed DEFs with parasitics estimated from
placement and ideal clocks, ``MEASURE_STAGE=routed`` the final netlist and SPEF of each level with
propagated clocks.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - what is measured
     - fails on
   * - ``measure-timing``
     - ``flat_session.tcl``, ``flat_timing.tcl``
     - WNS and TNS of setup and hold in every mode at the slow and fast corners, one corner a
       session, with the top's netlist and SPEF and each partition copy's SPEF read under its
       instance; the worst path in and out of every copy
     - negative slack, a missing netlist, SPEF, SDC or report line, a copy with no timed path
       across its boundary
   * - ``measure-shares``
     - ``cell_shares.tcl``
     - SLVT cells and area over standard cells (memories, partitions, taps, fill and decap aside) and the area
       of the ``hold*`` buffers of repair, per level; by mode, the hold buffers whose output lies on
       a path that has a hold check in that mode
     - SLVT above 28% of cells or of area, hold buffers at 8% or more
   * - ``measure-clocks``
     - ``port_clocks.tcl``
     - the clock arrival, midway between early and late, at every register on a path through a
       partition pin, on the top's side and on the partition's, against the mean of all registers
       of the clocks they are on (clocks of one period counted together) in the flat design
     - ideal clocks, or a port register further from the mean than sign-off allows a level
       (5% of the period or 30 ps, whichever is larger)
   * - ``measure-ir``
     - ``shift_ir.tcl``
     - static drop on VDD and VSS in shift at 1.25 times its power, typical corner: half the flops
       toggling at 100 MHz, functional inputs still, SRAMs idle at 0.1 mW on top of their views
       without internal power; the partition fed at its M6 pins, the top at the M9 points of
       ``flow/tarbert_rib/bumps.tcl`` with each partition drawing its own shift power
     - more than 0.6% (partition) or 2.4% (top) of 0.7 V

The layer resistances of the drop analysis are the platform's wire resistance per micron times each
layer's width, and its via resistances; M8 and M9 have no figure in the platform and take M7's.
Utilization and channel widths are checked by ``scripts/check_floorplan.tcl`` and are not
repeated here.

Placed run
----------

The scripts were first run on the placed layouts of both levels, with parasitics estimated from
placement and ideal clocks. Timing was met in every mode (functional WNS +23.2 ps at SS, worst hold
+1.3 ps in shift at FF, every boundary path positive), SLVT was 8.62% of the partition's cells and
3.05% of the top's, hold buffers under 0.03% of cell area, and the drop in shift 0.13% in the
partition and 0.62% at the top. The port-register check failed, as it must with ideal clocks.

Routed run
----------

The routed runs read the top's final netlist, SPEF and DEF and the partition's hand-off netlist,
SPEF and final DEF, copied into ``build/measure/routed/inputs`` so that the two levels stay paired
while the flows run on. The first read the top's first routed layout and the constraints before the
scan enable's hold was timed against the edge 5 ns before its change (commit 5ec2496); the second
read the final top layout with the present constraints.

====================================  ====================  ==================
figure (SS unless noted)              first routed run      final run
====================================  ====================  ==================
func setup WNS, TNS                   -339.04, -8,282.61    +18.13, 0
func hold WNS (FF)                    +6.96                 +8.36
shift hold WNS, TNS                   -572.16, -1,957,472   -216.71, -14,467
capture hold WNS, TNS                 -572.16, -1,959,326   -216.71, -19,483
worst boundary hold, capture          -181.49               -70.01
top hold buffers, share of cell area  2.140%                2.084%
shift drop at the top, VDD            0.644%                0.644%
====================================  ====================  ==================

All times are in ps. In the first run the functional misses were the 36 scan inputs, which the
functional SDC bounded at 1 ns while the flow's hold repair had padded each with 13
or 14 delay cells (1.33 ns on ``test_scan_in[6]``). The test-mode misses started at ``u_shift_clock.scan_enable_q``,
whose hold was checked at the same edge as the phase clocks 480 to 690 ps later, at every scan-enable
pin of both levels (down to -181 ps inside partition 1, which only the flat run sees, since the
partition's SDCs hold ``test_scan_en`` by case analysis). Both were settled in the constraints.

The final run meets setup in every mode and hold in functional mode. It read the functional SDC
of commit 5ec2496, which bounded the scan data ports at 4 ns. That bound exceeds the specification's
longest set_max_delay of 1 ns and was set back to 1 ns in commit fa4595e, under which the same scan
inputs miss their functional bound again until the layout mends their padding.

=======  ======  =========  =========  ========  ==========  ==============  =============
mode     corner  setup WNS  setup TNS  hold WNS  hold TNS    boundary setup  boundary hold
=======  ======  =========  =========  ========  ==========  ==============  =============
func     slow    +18.13     0          +19.16    0           +118.23         +117.75
func     fast    +232.37    0          +8.36     0           +543.44         +45.19
shift    slow    +553.87    0          -216.71   -14,467.39  +1,352.37       +138.82
shift    fast    +783.42    0          -132.11   -8,416.94   +1,792.68       +57.45
capture  slow    +553.87    0          -216.71   -19,483.48  +3,694.08       -70.01
capture  fast    +783.42    0          -132.11   -9,000.43   +4,354.86       -31.50
=======  ======  =========  =========  ========  ==========  ==============  =============

Of the 249 endpoints that miss hold in capture at SS, 98 lie within the top. The tester-timed
inputs ``status_select*`` miss by up to 217 ps against ``test_shift_clock`` (38 endpoints), and scan
links from ``clk_ingest`` registers to ``clk_core`` registers, which share ``clk_shift0`` in the
test modes but hang on two trees about 150 ps apart, miss by up to 199 ps (60 endpoints). The other
151 cross the boundary, where the flat run times both trees in full: in capture, partitions 1 to 3 launch on
their own phase clocks, 150 to 164 ps ahead of the top's registers on ``clk_shift0``, and their
outputs miss hold at the top's registers, the worst at the scan-out register::

    548.90  clock network delay, clk_shift3 at u_partition3/u_lane.u_azimuth.drop_q[3]
    749.50  data arrival time at u_scan_retime.scan_out_q[27]/D
    812.24  clock network delay, clk_shift0 at u_scan_retime.scan_out_q[27]
    -70.01  slack (VIOLATED)

In shift the phases are 2.5 ns apart and the same link holds by 2.4 ns or more. No path inside a
partition misses.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area
     - SLVT cells
     - SLVT area
     - hold buffers
     - hold, func paths
     - hold, shift and capture paths
   * - ``tarbert_rib``
     - 22,229
     - 3,820.4 um2
     - 7.62%
     - 4.41%
     - 2.084%
     - 1.038%
     - 2.084%
   * - ``rib_partition`` (each copy)
     - 33,999
     - 5,271.2 um2
     - 9.49%
     - 7.43%
     - 1.530%
     - 1.530%
     - 1.530%

Hold buffers are the ``hold*`` instances of repair. The top also holds 1,159 ``HB1xp67`` delay
cells that repair placed as slew, port and timing buffers (``load_slew*``, ``input*``, ``output*``,
``rebuffer*``), 67.6 um2; they are not counted, and with them the top would read 3.9%. Half of the
top's hold buffers serve only the test modes.

Port registers stay within sign-off's bar of their clocks' mean. In functional mode at SS the mean
``clk_core`` insertion is 436.0 ps; the partitions' port registers lie at 427 to 441 ps and the
top's at 421 to 464 ps (27.6 ps from the mean against 50 ps), so the boundary is balanced to within
6 ps. In the test modes partition 0 is aligned with the top, while partitions 1 to 3, clocked
through their own phase muxes, arrive 155 to 164 ps (SS) before the top's port registers, within
the 500 ps bar of a 10 ns clock but enough to break hold into the top's scan-out registers in
capture, as shown above.

The static drop in shift at 1.25 times its power passes at both levels.

=================  ===========  =======  =======  =======  =====
level              shift power  sources  VDD      VSS      limit
=================  ===========  =======  =======  =======  =====
``rib_partition``  8.58 mW      M6 pins  0.118%   0.132%   0.6%
``tarbert_rib``    37.1 mW      bumps    0.644%   0.566%   2.4%
=================  ===========  =======  =======  =======  =====

The top's figure carries four partitions at their own shift power, drawn at their pins, and its
worst point is a partition's pin. The solver reads about 0.4 mV at the partition's worst cell even at
1% of the power (0.405 mV at a scale of 0.01), so that part of the partition's figure does not scale
with current; the figures are kept as the solver gives them. The SRAM and FIFO views are typical
only, so slack on their pins is an estimate.

Signed-off layout
-----------------

The third routed run read the signed-off layouts of commit a1770d6, whose tester clock leaves from the
register tree (`Tester clock from the register tree <top_tester_clock.rst>`_), with 2 threads.

=======  ======  =========  =========  ========  ========  ==============  =============
mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  boundary setup  boundary hold
=======  ======  =========  =========  ========  ========  ==============  =============
func     slow    +10.14     0          +19.16    0         +102.59         +113.46
func     fast    +229.12    0          +8.37     0         +536.77         +47.59
shift    slow    +599.49    0          +5.25     0         +1,314.73       +131.89
shift    fast    +806.51    0          +5.15     0         +1,764.56       +55.66
capture  slow    +599.49    0          +5.25     0         +3,623.20       +88.25
capture  fast    +806.51    0          +5.15     0         +4,340.49       +45.37
=======  ======  =========  =========  ========  ========  ==============  =============

Every mode and corner passes. The phase clocks now reach their registers within 18 ps of one another
(mean insertion 596 to 614 ps at SS in shift), so the partitions' outputs no longer miss hold at the
top's registers in capture. SLVT is 8.19% of the top's cells and 9.49% of the partition's, hold
cells 1.44% of the top's cell area (1.16% in func) and 1.53% of the partition's, the top's port
registers lie within 21.7 ps of their clock's mean at SS, and the drop in shift at 1.25 times its
power is 0.644% at the top and 0.132% in the partition. Each verdict was PASS.

Bad inputs
----------

Each script was run once on an input that must make it fail. The inputs are kept in
``build/measure/bad``.

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
   * - ``level_netlist.tcl``
     - a DEF that does not exist
     - ``missing input build/rib_partition/no_such.def``, exit 1
   * - ``flat_session.tcl``
     - a partition SPEF that does not exist
     - ``missing input build/measure/placed/views/none.spef``, exit 1
   * - ``flat_timing.tcl``, ``judge.py timing``
     - the functional SDC with ``clk_core`` at 500 ps
     - ``FAIL timing: func slow: setup WNS -473.49 ps``, exit 1
   * - ``judge.py timing``
     - a report line ``setup_wns 26.51 ps``
     - ``unparsed line 'setup_wns 26.51 ps'``, exit 1
   * - ``cell_shares.tcl``, ``judge.py shares``
     - every cell taken as a hold buffer (``MEASURE_HOLD_PATTERN='*'``)
     - first a Tcl error on a cell with two outputs (fixed), then
       ``FAIL shares: u_partition0: hold buffers 100.000% of cell area``, exit 1
   * - ``cell_shares.tcl``, ``judge.py shares``
     - the partition netlist with every cell swapped to its SLVT twin
     - ``FAIL shares: u_partition0: SLVT 99.98% of cells``; the area share of 47.7% showed that the
       banks were counted as standard cells, which was then fixed
   * - ``port_clocks.tcl``, ``judge.py clocks``
     - the placed layouts (ideal clocks)
     - ``clocks are ideal, so no insertion delay or skew can be measured``, exit 1
   * - ``judge.py clocks``
     - a routed report without partition 3's registers
     - ``no port register for u_partition3``, exit 1
   * - ``shift_ir.tcl``, ``judge.py ir``
     - the partition at 10 times its shift power
     - ``FAIL ir: rib_partition VDD: static drop in shift 0.6309% (4.416 mV), limit 0.6%``, exit 1

Not checked
-----------

The flat run reads each level's SPEF as the flow extracted it; it does not extract afresh as sign-off
does. The hold-buffer share counts instances by the repair's ``hold*`` names, so a hold buffer that
an ECO names otherwise is missed. The drop analysis uses the typical corner and a set shift activity
(half the flops toggling, the functional logic following them), not a simulated shift.
