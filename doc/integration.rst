Tarbert-RIB integration notes
=============================

Tarbert-RIB (``tarbert_rib``) is delivered as a hard block in ASAP7 with four placed copies of the
partition ``rib_partition`` inside it. These notes give what chip integration must provide and may
assume at its boundary: clocks, resets, test modes, scan, pins, power, the keep-out and the hand-off
views. Port functions and protocols are in *Tarbert-RIB interface specification*, and the floorplan
and sizes in *Tarbert-RIB design specification*.

Clocks
------

===================  =========  ===========  ================================================================
clock                period     duty         relation
===================  =========  ===========  ================================================================
``clk_core``         1.000 ns   50%          free running; 0.909 ns in the 1.1 GHz grade
``clk_ingest``       1.333 ns   50%          asynchronous to clk_core
``clk_test``         2.500 ns   50%          needed in shift and capture only, may be stopped in functional
                                             mode
===================  =========  ===========  ================================================================

The block crosses between ``clk_core`` and ``clk_ingest`` only through Gray-coded FIFO pointers, the
flush handshake and the reset synchronizers, each through two flops. Both clocks must run while
either reset is released, because each side of a FIFO leaves reset only once the other side's
pointer is cleared. ``clk_test`` feeds nothing but the shift clock generator, which makes the four
phase clocks and ``test_shift_clock``. With ``test_mode`` at 0 the scan enable is forced low whatever
``clk_test`` does.

Resets and sequencing
---------------------

``rst_core_n`` and ``rst_ingest_n`` are asynchronous and active low. Either may be asserted at any
time and for any length, alone or with the other. Each is synchronized into ``clk_core`` and
``clk_ingest`` with asynchronous assertion and synchronous release, so every ``ingest<i>_tready``
falls at the assertion, ``readout_tvalid`` falls at the assertion of ``rst_core_n``, and no port
accepts or offers a transfer while the logic behind it is in reset. The shift clock generator has its
own synchronized copy of ``rst_core_n`` on ``clk_test``.

A start from power-up:

1. Hold both resets low, start ``clk_core`` and ``clk_ingest``, and hold ``test_mode`` low.
2. Release the resets in either order. ``ingest<i>_tready`` rises a few cycles after the later
   release, once the flush handshake has crossed both ways.
3. Stream the lidars at once. Each lane discards its beats up to its first marker, the lanes agree
   on the first frame, and the partitions run their 256-cycle initialization sweep meanwhile. The
   first image leaves once every lidar has closed that frame.

A core reset alone restarts the whole engine and clears the status counters. An ingest reset alone
resynchronizes all four lanes after the FIFOs are flushed and leaves frames and readout running. What
each does is specified in *Tarbert-RIB interface specification*, section Resets.

Modes and test clocking
-----------------------

==========  =============  ================  ==========================================================
mode        ``test_mode``  ``test_scan_en``  clocks
==========  =============  ================  ==========================================================
func        0              0                 clk_core and clk_ingest
shift       1              1                 partition p on clk_shift<p>, top flops on clk_shift0
capture     1              0                 everything on clk_shift0
==========  =============  ================  ==========================================================

``test_mode`` selects every clock mux and must be static within a test session. ``test_scan_en`` is
asynchronous. The generator takes a change at the end of its current revolution (four ``clk_test``
periods, 10 ns), holds every phase low for the next revolution, and switches the internal scan enable
in the middle of that hold. A tester should therefore change ``test_scan_en`` and then wait three
revolutions (30 ns) before it counts shift or capture pulses.

``test_shift_clock`` follows ring state 0, the waveform of ``clk_shift0`` (high for 2.5 ns of every
10 ns, or every 10 ns in capture), while ``test_mode`` is 1, and is 0 otherwise. It is the core clock
after its mux, gated by ``test_mode`` and taken from the core clock tree, and it leaves through a
clock buffer, so that its edge reaches the port with phase 0 at the top's registers, which drive and
sample the tester's data. The scan data ports, and in test mode the functional data ports, are timed
against it with 4 ns outside the block in each direction. The tester samples ``test_scan_out`` and drives ``test_scan_in`` from this output, not
from ``clk_test``.

In shift the SRAM and FIFO write enables are held off, so a scan load does not change the memories.
The generator's own flops are not scanned.

Scan chains
-----------

=======================  ===========================  ================  =========================
chains                   level                        clock in shift    port bits
=======================  ===========================  ================  =========================
0 to 3                   ``tarbert_rib``              clk_shift0        test_scan_in/out[3:0]
4 + 8p to 11 + 8p        partition p (p = 0 to 3)     clk_shift<p>      partition bit k on bit
                                                                        4 + 8p + k
=======================  ===========================  ================  =========================

The chains of each level are balanced and each lies within one shift phase. They are stitched after
placement, so the RTL ties ``test_scan_out`` to 0 and the scan-inserted netlists are the reference for
test patterns. No chain crosses from one phase to another. Paths between registers on different
phases, and shared test nets, are hold paths in shift and are closed in the shift mode's timing.

A top chain holds the flops of the ``clk_core`` tree and those of the ``clk_ingest`` tree in two
groups, and passes a lockup latch (``scan_lockup_<chain>_<n>``, open while its clock is low) where it
changes tree. The latch is transparent in shift and does not add a shift, so a top chain's length at
the ports is its flop count. The scan report of the hand-off lists every chain with its length,
phase, first and last flop and latches.

Every partition chain passes a phase-0 retiming register at the top on its way in and on its way
out. At the ports a partition chain of L flops is therefore L + 2 shifts long in partition 0, whose
own flops shift on the same edge as the retiming registers, and L + 1 shifts long in partitions 1 to
3, whose flops shift later in the revolution in which the input register has taken its bit. Test patterns
must be aligned to these lengths.

Pins
----

==============================================  =========  =======  ===================================
ports                                           edge       layer    band
==============================================  =========  =======  ===================================
ingest0 to ingest3, clk_ingest, rst_ingest_n    west       M4       270 pins at 0.096 um, centred on
                                                                    the west channel, ingest0 northmost,
                                                                    each bus in bit order
readout                                         east       M4       259 pins at 0.096 um, centred on
                                                                    the east channel
scan, status, clk_core, rst_core_n, clk_test,   south      M5       98 pins at 0.192 um, centred on
test_mode, test_scan_en, test_shift_clock                           the spine axis
==============================================  =========  =======  ===================================

The ingest pins follow the sensor DMA's pin order. Band positions and the die size are in
*Tarbert-RIB design specification*, section Floorplan. The ingest inputs have 600 ps of the
``clk_ingest`` period outside the block, and ``tready`` leaves 600 ps. The readout and status ports
have 450 ps of the ``clk_core`` period outside.

Power
-----

There is one supply, VDD and VSS. The block's grid reaches M9, with VDD and VSS straps on M7, M8 and
M9 every 10 um. Bumps stand on a 50 um grid starting 25 um in from the south-west corner, VDD and VSS in
a checkerboard: 42 bumps, 21 on each rail, each with a 20 um pad over the M9 straps of its rail. Chip
integration must supply these bump sites or an equivalent M9 connection. M8 and M9 carry power only.

Static IR drop is limited to 3% per rail from the bumps, shared 0.6% inside each partition and 2.4% at
the top, each checked at 1.25 times the full-rate replay with every bank busy (limits 0.48% and 1.92%
at the workload's power) and at 1.25 times shift with half the flops toggling (against 0.6% and
2.4%). SRAM power in these runs is 2.0 mW per active bank, 1.2 mW per FIFO and 0.1 mW idle, in place
of the clock energy of the kit's placeholder views.

Keep-out
--------

A 25 x 25 um keep-out for the chip's thermal sensor and process monitor is centred on the spine axis
with its south edge 20 um north of the die centre. It holds no cells of the block and no routing on
M1 to M7. The block's M8 and M9 power straps pass over it. The sensor's own connections must use M8 or
above, or enter from above.

Hand-off views
--------------

``make handoff`` writes the views of each level from its signed-off layout into a folder of its own,
``build/tarbert_rib/handoff`` and ``build/rib_partition/handoff``. Each folder holds a manifest
(``manifest.tsv``) that lists every file with its size, its sha256, the stage that made it and the
commit of the checkout that ran make.

=================================  ====================================================================
file                               content
=================================  ====================================================================
``tarbert_rib.gds``                merged layout: the top's cells with filler, decap and tap cells,
                                   and the four partitions from the partition's routed GDS
``tarbert_rib.lef``                abstract of the hard block
``tarbert_rib_<corner>.lib``       timing model at the slow, typical and fast corners
``tarbert_rib.v``                  routed netlist with the scan chains as stitched, instantiating
                                   ``rib_partition``
``tarbert_rib_<corner>.spef``      parasitics of the top's own nets
``tarbert_rib_<mode>.sdc``         constraints of the func, shift and capture modes, and of
                                   func-1100mhz, the 1.1 GHz grade's functional mode
``rib_partition.*``                the same views of the partition
=================================  ====================================================================

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C). The
FIFO and SRAM macros are empty cells in the GDS, since the kit has no layout for them, and the layout
holds no metal fill. Figures that cross a FIFO or SRAM pin rest on the kit's typical-only views and
are estimates.

Using the views
~~~~~~~~~~~~~~~

The block is placed from ``tarbert_rib.lef``. Its signal pins lie in the bands and in the order given
under Pins, and the west edge keeps the sensor DMA's pin order. The abstract blocks M1 to M7 over the
whole block and lists the keep-out as its own obstruction on each of these layers. Every M8 and M9 strap is a VDD or
VSS pin, and M8 and M9 carry no obstruction, so that the chip's grid and the bumps described under
Power connect anywhere along the straps.

The timing model is written from the flow's constraints, in which the clock muxes pass ``clk_core``
and ``clk_ingest``, so it times the functional interfaces. Its setup and hold arcs already hold the
block's 5% on-chip variation, and its delay arcs (clock to output and the clock tree's insertion delay
on each clock pin) hold none. The level above must therefore time the model with propagated clocks
and the same global derates (``set_timing_derate -early 0.95`` and ``-late 1.05``). ``test_shift_clock``
appears as an arc from ``clk_core`` through the core clock mux, which passes ``clk_shift0`` instead
once ``test_mode`` is 1.

Shift and capture are timed on the netlist with the SPEF, in the mode's SDC. In shift every data
port, the scan ports included, is timed against the generated clock on ``test_shift_clock`` with 4 ns
outside the block in each direction, so the tester's strobe must follow that port and not
``clk_test``. ``test_scan_en`` is asynchronous and is bounded only into the generator's synchronizer,
so a tester sequences it by time as described under Modes and test clocking.

The SDC files are the mode's constraints as the routed layout resolves them: port delays count from
a named register clock pin at the mean clock arrival, and the files need none of the sign-off
command's procedures. Use ``func`` for the functional clocks at 1.0 GHz, ``func-1100mhz`` for the
1.1 GHz grade (``clk_core`` at 0.909 ns, ``clk_ingest`` and ``clk_test`` as at 1.0 GHz, the partition's
port budgets at 70% of the shorter period), and ``shift`` or ``capture`` with ``test_mode`` at 1 for
either grade. Both grades are the same layout, closed at 1.1 GHz and signed off at both clocks.

The SPEF is OpenROAD's extraction of the final DEF with the kit's one set of rules and the platform's
via resistances, the extraction that sign-off times. No corner scales it, so the three files of a
level are the same extraction under each corner's name. In flat timing across the levels, the
partition's SPEF is read once for each instance (``read_spef -path``).

Timing views of the top
~~~~~~~~~~~~~~~~~~~~~~~

``make measure-views`` times six ports of the ingest and readout interfaces twice at each corner,
once in a wrapper around the top's timing model and once flat across the routed netlists of both
levels with their SPEF, each port from or to its clock's source with no external delay and no
uncertainty. It fails if a slack differs by more than 10 ps. On the signed-off layout of commit
2d4c8ea the views agree with flat timing to within 0.69 ps.

===============================  ===================  ===================
port (clock)                     setup, view − flat   hold, view − flat
===============================  ===================  ===================
``ingest0_tdata[0]`` (ingest)    0.00 ps              0.00 ps
``ingest2_tvalid`` (ingest)      0.00 ps              0.00 ps
``ingest1_tready`` (ingest)      −0.22 to −0.42 ps    −0.25 to −0.52 ps
``readout_tready`` (core)        0.00 ps              0.00 ps
``readout_tdata[0]`` (core)      −0.15 to −0.36 ps    −0.22 to −0.36 ps
``readout_tvalid`` (core)        −0.09 to −0.26 ps    −0.11 to −0.69 ps
===============================  ===================  ===================

The ranges run over the slow, typical and fast corners. In a session without the global derates, on
the layout of a1770d6 at the slow corner, the model read 32 to 39 ps more slack than flat timing on the
three output ports. None of these ports has a path through a partition, so the check does not cover
the partition's timing model.

Partition abstract
------------------

The top is built against an abstract of ``rib_partition``, which assumes:

* Every partition port is registered inside the partition, except ``test_scan_en``, which is driven
  from the top's generator register under a written two-cycle multicycle exception.
* Each 1 ns port path gives 300 ps to the partition and 700 ps to the top.
* Signal pins are on M4 only, in the 60 um of the spine-side edge nearest the die centre, so that each
  of the four orientations (R0, MX, MY, R180) meets the top's M4 tracks once placed on the routing
  grid.
* Power pins are the M6 straps, which the top's M7 straps connect. Nothing of the partition is above
  M6, so the top routes over it on M7 only.
* The partition's clock ``clk`` is the output of the top's clock mux for that partition, and its
  insertion delay inside the partition is part of the view.
* The timing views are written from the partition's own layout, one corner each, without the input
  driving cell, which the top's own netlist provides.

Known limits
------------

* The kit's SRAM (``fakeram_256x64``) and FIFO (``fakeregfile_128x64``) views are typical only and
  have no layout. Every slack on a path through a memory pin, and every power and IR figure, which
  takes the specification's memory power in place of the views' clock energy, is an estimate. The
  memories carry twice the 5% derate in timing, and are empty cells in the GDS.
* The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the cells' pins and extracts no
  device, and it traces the partition to its pins without checking inside it at the top.
* Sign-off's DRC runs on a drawn sample of the die's windows (244 of 1,216 at the top), and 16 rules
  that stock blocks also break are not judged.
* The SPEF of every corner is one extraction, since the kit has one set of extraction rules.
* The partition's timing views were compared with flat timing only through the top's ports; no port
  that the comparison times has a path through a partition. Flat timing across both levels is the
  project's own check and passed in every mode and corner.
* The scan shift check simulates the netlists without delays, so it shows that every chain shifts and
  captures, and the shift mode's timing shows that it does so at speed. Stuck-at test patterns were
  not generated.
* The layout holds no metal fill.
