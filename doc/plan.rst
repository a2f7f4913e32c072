Tarbert-RIB design specification
================================

Tarbert-RIB is the range-image binner of the robotaxi chip's lidar path. Four lidars each stream
points, per-sweep transforms and frame markers over their own AXI4-Stream port. Every point is
rotated and translated into the vehicle frame, converted to azimuth, elevation and range, and written
into the cell of a 512-column by 64-row image that it falls in, where the nearer of the stored and
the new return is kept. When all four lidars have closed a frame, the image leaves at 256 bits per
cycle. The block is built in ASAP7 at 1.0 GHz as four copies of one hardened partition
(``rib_partition``) around a top level (``tarbert_rib``). What is seen at the ports of both levels is
specified in *Tarbert-RIB interface specification*, and what chip integration needs in *Tarbert-RIB
integration notes*.

Architecture
------------

Each partition is one lane and one bank group. Its lane decodes the beats of one ingest FIFO,
applies that lidar's transform, and finds azimuth, elevation and range with two pipelined CORDICs.
The column's owner, one of the four partitions, receives the point through a crossbar of 16 virtual
output queues at the top. Inside the owner, a bank switch feeds eight bank queues, and each bank runs
a read-modify-write pipeline on a 256 x 64 single-port SRAM. The top holds the four ingest FIFOs
(128 x 64, separate write and read clocks), the lane synchronization, the crossbar, frame control,
the readout unit, the status counters and the shift clock generator.

=====================================================  ======================  =====  ======
stage                                                  unit                    level  cycles
=====================================================  ======================  =====  ======
ingest register, FIFO write                            ``rib_ingest``          top
FIFO read, output register                             ``rib_ingest_fifo``     top    1
lane sync, link register                               ``rib_lane_sync``       top    1
beat input buffer, decode                              ``rib_beat_decode``     part.  2
rotate and translate, 9 multipliers                    ``rib_transform``       part.  4
CORDIC on (x, y): azimuth and range in the plane       ``rib_cordic``          part.  8
CORDIC on (range in the plane, K z): elevation, range  ``rib_cordic``          part.  8
gain, quantize to column, row and range, owner         ``rib_quantize``        part.  2
point output register                                  ``rib_partition``       part.  1
crossbar input register, VOQ write                     ``rib_crossbar``        top    1
VOQ output register                                    ``rib_voq``             top    1
point input register                                   ``rib_partition``       part.  1
per-bank arbitration, bank queue write                 ``rib_bank_switch``     part.  1
bank queue to read issue                               ``rib_bank``            part.  1
FIFO macro read to bank SRAM read, no contention                                       32
=====================================================  ======================  =====  ======

A stage's cycles are the ``clk_core`` edges at which it registers a point after the edge at which the
FIFO macro reads it, and the last of them is the edge at which the point's bank SRAM reads it. The
point is in the FIFO's output register one edge after the read and moves to the link register at the
next, so it reads its bank 30 cycles after it leaves the FIFO output. An empty VOQ loads the point
straight into its output register.

The first-beat bound of 48 cycles (*Tarbert-RIB interface specification*, Frame end and readout) is
derived from these 32 cycles and leaves no cycle to spare. The FIFO reads a point at most 4 cycles
after its write, so every point of a frame reads its bank at most 36 cycles after the frame's last
closing marker is taken. A register added on this path needs a longer bound.

Rates
~~~~~

Each lidar delivers at most one beat per ``clk_ingest`` cycle, 0.75 point per core cycle, so four
lidars offer at most 3.0 points per core cycle. The target is 2.4. A bank completes one point every
two cycles, because its write takes the port ahead of a read, so one partition completes 4 points
per cycle, and the target with all four lidars aimed at one partition is 60% of its banks'
capacity. Every valid/ready link with a registered ready ends in a two-entry input buffer, so it
moves one transfer every cycle.

The target holds at BANK_QUEUE_DEPTH 3 to 8 for four lidars sweeping or all four aimed at one
partition, with runs of one, two or four points on one bank: lidars of one channel order, phase-locked
or at free phases, lidars of mixed orders at free phases with any assignment of orders to the four
inputs, and lidars of mixed orders that turn together from one partition, at one rate or at several.
The queue study's lowest figure at those depths is 2.823, for random orders at random phases at depth
3, and 2.994 at depths 4 to 8. Depth 2 also reaches 2.4 in the study (2.418), with no replay on the
RTL. The study's figures are those of the run record *Bank queue depth study*. On the RTL, at depths 3
to 8 and 1.0 GHz, the testbench's replays give 3.074 to 3.081 points per cycle for four phase-locked
four-block lidars, 3.080 to 3.092 for three four-block lidars and one ascending lidar turning together,
3.076 to 3.085 for four lidars of mixed orders aimed at one partition, and 2.991 for the lagging case
(one pairs and three four-block lidars aimed at one partition, each from its own point) from each of
six phases of a 750 MHz clk_ingest (run record *Bank queue depth*). The arbitration that gives them is
in *Tarbert-RIB interface specification*, Crossbar items. Between two orderings the inputs pass their
runs on a bank one after another, so lidars in step spread over the banks, and a lidar that falls
behind comes first until it has caught up, so the four finish a frame together.

BANK_QUEUE_DEPTH, set in the package, is the depth nearest 27,000 cells per partition among those at
which the queue study shows at least 2.4 points per cycle in every pattern. The testbench's workload
run measures the rate at the chosen depth, its phase_locked run those of four phase-locked lidars
aimed at one partition with runs of four, of the turning lidars and of mixed orders aimed at one
partition, and its lagging run that of the lagging case.

Image and memory
~~~~~~~~~~~~~~~~

The image has 32,768 cells in 8,192 words of four cells. Each partition owns a quarter, 2,048 words,
in eight banks of 256 words, which fills the 256 x 64 SRAMs exactly. The owner rule gives the four
column groups of every 16-column block to four different partitions, so one readout beat takes one
word from each partition. The bank rule spreads the 64 rows of one firing over all eight banks, and
puts two readout words of one bank at least 7 beats apart. The cell, word and address rules are in
*Tarbert-RIB interface specification*, section Image, cells and banks.

Clocks and modes
----------------

============================  =========================  =========  ===========================================
clock                         source                     period     clocks
============================  =========================  =========  ===========================================
``clk_core``                  port, south                1.000 ns   lanes, crossbar, banks, readout, FIFO read
``clk_ingest``                port, west                 1.333 ns   ingest registers and FIFO write,
                                                                    asynchronous to clk_core
``clk_test``                  port, south                2.500 ns   shift clock generator only
``clk_shift0`` to ``3``       generator, from clk_test   10 ns      partition p on clk_shift<p>, top flops on
                                                                    clk_shift0
``test_shift_clock``          core clock tree, output    10 ns      none, ring state 0 for the tester
============================  =========================  =========  ===========================================

The generator is a one-hot ring of four flops on ``clk_test``, reset by its own synchronized copy of
``rst_core_n``. In shift, output p is high during ring state p, so the four phases are 25% duty and
their rising edges are 2.5 ns apart. In capture every output follows state 0 and runs at 100 MHz.
The generator alone reads ``test_scan_en``, through a two-flop synchronizer on ``clk_test``. It takes
a change at the end of a revolution, holds every phase low for the next revolution, and switches its
registered scan enable in the middle of that hold, 5 ns from any phase edge. That register, ANDed with
``test_mode``, drives every scan mux and clock-gate test enable at the top and each partition's
``test_scan_en``. Every phase therefore gets the same number of shift pulses, the first capture pulse
sees scan enable low, and functional mode never depends on ``clk_test``.

==========  =============  ================  ====================  ================================
mode        ``test_mode``  ``test_scan_en``  partition p clock     top flops
==========  =============  ================  ====================  ================================
func        0              0                 clk_core              clk_core and clk_ingest
shift       1              1                 clk_shift<p>          clk_shift0
capture     1              0                 clk_shift0            clk_shift0
==========  =============  ================  ====================  ================================

Each clock mux (``rib_clock_mux``) selects on ``test_mode`` alone, which is static in a test session.
All muxes and the generator sit together at the clock root in the spine, so the functional and test
trees share every buffer below the muxes. The generator's flops are not scanned.

In shift and capture the ``clk_core`` and ``clk_ingest`` trees both carry phase 0, so paths between
them are timed. The ingest tree, which has 392 registers against the core tree's 5,742, is delayed at
its root until the mean register arrivals of the two trees meet in shift. Each top chain holds the
flops of one tree and then those of the other, and where it changes tree it passes a lockup latch
(DLLx1, open while its clock is low) clocked like the flop before it, so a chain link between the
trees has the high phase of the clock (2.5 ns in shift) as hold. ``test_shift_clock`` leaves through
a clock buffer fed from the core tree, so that it reaches the port with phase 0 at the top's
registers.

Setup is signed off at SS 0.63 V 100 C and hold at SS, TT and FF, with extracted parasitics and 5% OCV.
Uncertainty is 30 ps for setup (300 ps in shift) and 8 ps for hold. The SRAM and FIFO macros have a
typical view only and carry 10% derate. Port delays outside the block are 600 ps on ingest, 450 ps on
readout and status, and 4 ns on the scan data ports. Inside the hierarchy each partition port path
gives 300 ps to the partition and 700 ps to the top.

The 1.1 GHz grade
-----------------

The 1.1 GHz grade is a faster grade of the same block: ``clk_core`` at 1.1 GHz (0.909 ns), so that four-lidar
replay at 2.4 points per core cycle gives 2.64 G points per second. One layout per level is closed at the
grade and signed off twice, as ``rib_partition`` and ``tarbert_rib`` at 1.0 GHz and as
``rib_partition-1100mhz`` and ``tarbert_rib-1100mhz`` at 1.1 GHz. Everything else stays: ``clk_ingest``
at 1.333 ns and asynchronous, ``clk_test`` at 2.5 ns, the shift and capture clocks at 10 ns, the ports,
the interface behaviour, the floorplan and the hand-off set.

==============================  ====================  ====================  =================================
item                            1.0 GHz               1.1 GHz grade         note
==============================  ====================  ====================  =================================
``clk_core`` period             1.000 ns              0.909 ns              layout flow SDCs at 0.909 ns
ingest port budget              600 ps outside        600 ps outside        against ``clk_ingest``, unchanged
readout and status budget       450 ps outside        450 ps outside        against ``clk_core``: 550 ps
                                                                            inside at 1.0 GHz, 459 ps at the
                                                                            grade, less uncertainty
test port budget                4 ns                  4 ns                  unchanged
partition port budget, top      700 ps                637 ps                70% of the period, rounded up
partition port budget, inside   300 ps                272 ps                30% of the period
crossing bounds at the top      1,000 ps              909 ps                one core period
arrivals, four lidars           3.0 points/cycle      2.727 points/cycle    4 x 750 MHz / ``clk_core``
throughput target               2.4 points/cycle      2.4 points/cycle      2.4 and 2.64 G points/s
FIFO read to bank read          32 cycles             32 cycles             bound 36 from the closing marker
readout round trip L            6 cycles              6 cycles              unchanged
active 256x64 bank              2.0 mW                2.2 mW                scales with the core clock
FIFO                            1.2 mW                1.32 mW               overstates its write side
idle SRAM                       0.1 mW                0.11 mW
IR limit at workload power      0.48% / 1.92%         0.48% / 1.92%         0.6% / 2.4% at 1.25 times
==============================  ====================  ====================  =================================

Uncertainty (30 ps setup, 8 ps hold), OCV (5%) and the macros' 10% derate are the same at both grades.
The partition's port budget keeps the 70/30 split of the period, since the top's side of each partition
port path had the most slack at the top at 1.0 GHz (flat timing's worst boundary path at the grade, on
the 1.0 GHz layout, had 40.9 ps to spare). The grade's functional SDCs are
``constraints/rib_partition/func-1100mhz.sdc`` and ``constraints/tarbert_rib/func-1100mhz.sdc``. Shift
and capture are the same at both grades and have one SDC each.

The testbench's ``+period_ns`` sets ``clk_core`` alone, and ``clk_ingest`` and ``clk_test`` keep 1.333
and 2.5 ns, so sign-off runs the bench, the workload's power and the IR drop of each grade at that
grade's clocks.

Closing the grade
~~~~~~~~~~~~~~~~~

At 0.909 ns the released layouts missed setup at both levels (run record *The 1.1 GHz grade: causes*).
Every failing partition endpoint was in the lane, in CORDIC stages and transform multipliers, with
about 900 ps of logic a stage in a netlist built for 1.0 ns and two thirds RVT. The layouts of both
levels are therefore closed at the grade. The partition keeps its netlist synthesized for 1.0 ns, which
fits the frozen outline: built for 909 ps it grew by 5.2% of cell area and no longer fitted. Its layout
is repaired at 909 ps, where repair swaps thresholds (which costs no area) and sizes the lane's cells,
and aims at 15 ps of setup and hold margin. SLVT stays within 28% of cells. The top is synthesized and
laid out at the grade.

At the top, every failing endpoint was ``readout_tready`` into the 256 data registers at the readout
port: 138 ps of wire from the east-edge pin to the spine, a fan-out tree of 85 ps to 257 multiplexer
selects, and 450 ps outside. A first layout of the top at the grade, on the 1.0 GHz partition views and
three threads, still missed there by 7.5 ps, so a registered ready was planned (below). The layout of
the top closed at the grade on the partition's grade views then met the path by 22.3 ps at sign-off,
with the flow alone, and the readout unit is unchanged.

The layout of release 1.3 missed the same port by 17.9 ps at sign-off, from ``readout_tready`` through
the readout count's adder to ``u_readout.count_q[2]``. The routed top therefore goes through a setup
ECO at the grade before its hold ECO. Sizing on the routed wires comes first, and the registers still
under 20 ps of setup then take their clock from a buffer of their own, within 5% of the period less
10 ps from the port registers' mean arrival, which sign-off's port skew check allows (run record *Top
setup ECO at the 1.1 GHz grade*).

Readout port stage (planned, not adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Should a later layout lose the readout port's margin, the port register becomes a two-entry port stage
that takes ``readout_tready`` off the data registers. This design was reviewed (G1 in the review
table) and is not in the RTL:

- two beat registers on clock gates whose enables never depend on ``readout_tready``, a registered
  write pointer, a registered count of full entries (0 to 2) and a registered ``readout_tvalid``;
- the read pointer in 16 equal registers, each selecting 16 or 17 bits of ``readout_tdata`` and
  ``readout_tlast`` at the output multiplexer, since one register's fan-out tree to 257 selects would
  cost the output path about 110 ps;
- a beat enters the stage at the write pointer when the registered count is under 2, from the ring
  while the ring holds beats, else straight from the arriving words; a transfer advances the read
  pointer and lowers the count, so the stage passes a beat every cycle with the port ready;
- the ring shrinks to 5 entries, so the unit still holds L + 1 = 7 beats, the credits, the round trip
  L = 6 and the 2048 + L bound are unchanged, and the port's behaviour is the same.

Vehicle-body cut
----------------

A point whose transformed coordinates lie in the vehicle's body footprint, -250 <= x <= 250 cm and
-100 <= y <= 100 cm in the vehicle frame, whatever z, is dropped: the lidars see the vehicle's own
bumpers, hood and mirrors, and those returns must not reach the image. The cut is by footprint and not
by a sphere around the origin, since a sphere misses body points inside the rows: a bumper edge at
(240, 60, 40) cm has a range of 250.6 cm and lands in row 61.

A point is dropped in its lane, and counted in that lane's dropped-point counter (status select 0 to 3),
for any of these reasons, once whatever the number of reasons:

=================================  ==========================
reason                             where
=================================  ==========================
no active transform                beat decode
zero point (x = y = z = 0)         beat decode
saturated coordinate               transform, stage 4
in the body footprint              transform, stage 4
row outside 0 to 63                quantize
range code 8191 or more            quantize
=================================  ==========================

The transform's stage 4 compares the rounded 19-bit row sums of x and y with the bounds, inclusive, and
ORs the result into the same drop flag as the saturation check, masked by the marker flag like it. A
marker loads no row sums and so reads the last point's, and it is never cut or counted
(*Tarbert-RIB interface specification*, Point arithmetic and Status counters). The review of the cut is
rows E1 to E11 of the design review.

Floorplan
---------

The die is a rectangle with the four partitions in a 2 x 2 array around a north-south spine that
holds the FIFOs, the crossbar, frame control, readout and the clock root. Ingest enters on the west
edge in the sensor DMA's pin order, readout leaves on the east edge, and test, status and clock pins
sit on the south edge. The sizes below follow from the partition's measured outline, which the
partition's outline script computes from its synthesized netlist.

Partition outline
~~~~~~~~~~~~~~~~~

=========================================  ================  ===================================
item                                       value             source
=========================================  ================  ===================================
standard cells after synthesis             30,943 cells      synthesis report, at 1.0 ns
cell area with scan flops                  4,887.5 um2       scan twins of every flop
growth to routing                          x 1.08            clock tree, repair and hold buffers
taps                                       118.1 um2         every row, 25 um apart, and endcaps
banks                                      5,617.9 um2       8 x 16.72 x 42.0 um
core area                                  20,424 um2        the outline fixed at RTL freeze
core                                       147.744 x         height in 8-row steps of 2.16 um,
                                           138.240 um        width in 0.432 um steps, aspect
                                                             135 / 145
die                                        152.064 x         a margin of 8 rows (2.16 um) each side,
                                           142.584 um        24 nm more in height for the M4 tracks
utilization                                53.9%             (4,887.5 x 1.08 + 118.1 + 5,617.9)
                                                             / 20,424, at the estimated growth
=========================================  ================  ===================================

Utilization counts standard cells and taps plus macros over the core area, without fill and decap,
and is measured again at the routed database. The margin keeps the power grid off the die edge. The
core in multiples of 8 rows and the extra 24 nm keep the pins of every copy, mirrored or not, on the
48 nm M4 tracks.

Inside the north-west copy, the eight banks stand unrotated in two rows of four, flush with the north
and south core edges and the west edge. In each row the banks form two back-to-back pairs whose pins
face a 20 um channel that holds those two banks' pipelines. A pair is 2 x 16.72 + 20 = 53.44 um wide,
and a row of two pairs 106.88 um. The 2 um macro halos leave 16 um of rows in each channel, long
enough for taps. The middle band between the rows is 138.24 - 2 x 42.0 = 54.24 um high and holds the
bank switch and queues. The lane (decode, transform, CORDICs, quantize) has a region on the spine
side, 147.744 - 106.88 - 2 = 38.86 um wide over the full core height (5,372 um2).

The partition's 348 signal pins are on M4 only, because a mirrored copy can be on the top's tracks on
one horizontal layer only. They lie on the spine-side edge in the 60 um nearest the corner at the
die centre, in 12 groups from that corner: clock and reset, test mode, point output, points in from
sources 0 to 3, frame, readout words, beats, counters, scan. The outline script spaces them at the
widest step of up to four tracks that fits: (1,229 tracks - 11 x 4 between groups) / 348 pins gives 3
tracks, 0.144 um, so the pins fill about 52 um.

Top outline
~~~~~~~~~~~

================================  =====================================================================
item                              value
================================  =====================================================================
die width                         10 + 152.064 + 50 + 152.064 + 10 = 374.128 um
die height                        10 + 142.584 + 10 + 142.584 + 10 = 315.168 um
edge margins                      10 um west, east, south and north, for pin escapes
spine                             50 um, x 162.064 to 212.064
horizontal channels               10 um between the north and south partitions, y 152.584 to 162.584
die centre                        (187.064, 157.584)
keep-out                          25 x 25 um, x 174.564 to 199.564, y 177.584 to 202.584
lanes beside the keep-out         12.5 um each side, across the spine
partitions                        P0 north-west R0 at (10, 162.584), P1 south-west MX at (10, 10),
                                  P2 north-east MY at (212.064, 162.584), P3 south-east R180 at
                                  (212.064, 10)
FIFOs                             at the south end of the spine, lanes 0 and 1 against its west side
                                  (MY), lanes 2 and 3 against its east side (R0), lanes 0 and 2 above 1
                                  and 3, pins facing the axis
================================  =====================================================================

The first estimate of about 360 x 300 um grew with the measured partition. Each copy is placed on the
routing grid, by less than one M4 track where needed, so that its M4 pins meet the top's tracks.
The north copies move south and the south copies north, so that neither the channel nor an edge
margin grows past 10 um (the channel is 9.960 um). The crossbar, frame control and the clock root sit at the die centre south of the keep-out,
with the FIFOs below them. The keep-out, the lanes beside it and the 10 um edge margins carry no rows,
since rows that short get no taps. Boundary and port buffers go into the channel rows or south of the
keep-out. The keep-out has no cells and routing blockages on M1 to M7.

Every partition's ports converge on the spine near the die centre. Over a partition the top has only
M7, which is vertical, so the ingest buses run east through the west channel and the readout bus
runs east through the east channel. The 270 ingest signals (four lanes of 67, the ingest clock and
reset) meet 208 M4 and 156 M6 tracks in the 10 um channel, less 12% of M6 for the power straps: 78%
of M4 and M6, or about 56% with half of M2. The 259 readout signals are the same on the east. The
north partitions' links pass the keep-out in the two 12.5 um lanes. Each lane has about 800 vertical
tracks on M3, M5 and M7, and one north partition's 348 pins at most take 43% of them.

Pins
~~~~

===========  ======  ======  ========  ========================================================
edge         layer   pins    pitch     band
===========  ======  ======  ========  ========================================================
west         M4      270     0.096 um  centred on the west channel, 25.8 um, ingest0 northmost,
                                       each bus in bit order, clk_ingest and rst_ingest_n
                                       between lanes 1 and 2
east         M4      259     0.096 um  centred on the east channel, 24.8 um, readout
south        M5      98      0.192 um  centred on the spine axis, 18.6 um: partitions 0 and 1's
                                       chains, status, clocks, resets and test controls, the
                                       top's chains, partitions 2 and 3's chains
===========  ======  ======  ========  ========================================================

Layers and power
----------------

Partitions route signals on M2 to M6. Their grid has M1 and M2 rails, M5 vertical straps (0.12 um
pairs at 2.16 um) and M6 horizontal straps (0.288 um pairs at 5.4 um), and the M6 straps are the
partition's power pins. Nothing of a partition is above M6. The top routes signals on M2 to M7 and
adds to the same lower grid M7 vertical straps (0.544 um at 10 um, which also connect each partition's
M6 straps), M8 horizontal and M9 vertical straps (1.6 um at 10 um). VDD straps lie at 2.5 um and VSS
straps at 7.5 um modulo 10 um from the core corner. The FIFOs connect from M4 to M5 inside a 2 um
halo. There is one supply, VDD and VSS.

Bumps stand on a 50 um grid over the whole die, starting 25 um in from the south-west corner, VDD and
VSS in a checkerboard. The die takes 7 columns (x 25 to 325 um) and 6 rows (y 25 to 275 um), 42 bumps,
21 on each rail. Each bump is modelled as eight points on the two M9 straps of its rail under its
20 um pad.

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add: 0.6%
inside the partition and 2.4% at the top. The limits hold the drop at the workload's own power, so
each share is divided by 1.25:

==================  ============  ======================  ================  ===============
level               share         limit at workload       at 0.7 V          shift limit
==================  ============  ======================  ================  ===============
``rib_partition``   0.6%          0.48%                   3.4 mV            0.6%
``tarbert_rib``     2.4%          1.92%                   13.4 mV           2.4%
==================  ============  ======================  ================  ===============

The functional workload keeps every bank busy. SRAM power is 2.0 mW per active bank (16 mW per
partition), 1.2 mW per FIFO (4.8 mW at the top) and 0.1 mW idle. These figures replace the clock
energy of the kit's placeholder SRAM views in every power and IR run, and the reports say so. Shift
(half the flops toggling at 100 MHz, SRAMs idle at 0.11 mW each, the grade's idle figure, 3.96 mW in
all) is analysed by the project's own script at 1.25 times its power against the undivided shares, for
both grades at once, since shift is the same at both.

Sizes
-----

==================  ===============  ===============  ==============  =========  ======
level               cells, estimate  cells, planned   SLVT share      chains     macros
==================  ===============  ===============  ==============  =========  ======
``rib_partition``   27,000 each      30,935 each      at most 28%     8          8
``tarbert_rib``     16,000           15,119           at most 28%     4          4
total               124,000          138,859                          36         36
==================  ===============  ===============  ==============  =========  ======

The planned partition size is the one measured at synthesis at ``BANK_QUEUE_DEPTH`` 3, 15% over the
27,000-cell estimate, and it stands as the plan. The lane alone is about 20,300 cells (transform 6.9k,
azimuth CORDIC 6.0k, elevation CORDIC 5.6k), and no queue depth that reaches 2.4 points per cycle
brings the partition nearer the estimate (run record *Bank queue depth study*). The design is neither padded nor cut towards the estimate. The partition's outline is fixed
at 152.064 by 142.584 um (21,682 um2, 54% utilization of the routed partition), and the top's
floorplan follows it. The top's planned size is its synthesized count at the 1.1 GHz grade, near its
estimate.

The synthesis counts are before scan insertion and placement. SLVT is at most 28% of cells and hold
buffers under 8% of cell area at each level and in every mode. Each level's chains are balanced and
each chain lies within one shift phase.

Verification
------------

The interface specification and a bit-exact Python reference model come before the RTL. The frame
protocol and the bank pipeline were model-checked before their RTL was written. Their results and
the rules they decided are in *Tarbert-RIB interface specification*, section Protocol model results,
and each counterexample is a testbench case. The self-checking top-level testbench is written from the
specification by a different author from the RTL and tests the partition where it stands. Its
sustained four-lidar workload prints ``FIGURE points_per_cycle``: point beats accepted from the four
FIFOs per core cycle, from the first to the last point of the replay's frames, readout excluded. That
run keeps every bank busy and gives the activity for power.
