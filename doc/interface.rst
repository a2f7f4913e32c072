Tarbert-RIB interface specification
====================================

Tarbert-RIB (``tarbert_rib``) takes the point streams of four lidars on four AXI4-Stream ingest ports
and returns a range image of 512 columns by 64 rows on one 256-bit AXI4-Stream readout port, once all
four lidars have closed a frame. The top holds the ingest FIFOs, the lane synchronization, the point
crossbar, frame control, readout, the status counters and the test clocking. Four copies of the
partition (``rib_partition``) each decode one lane, transform its points and own a quarter of the
image in eight banks. This document gives what is seen at the ports of both levels and the rules that
decide every outcome there. The floorplan, clocking and sizes are in *Tarbert-RIB design
specification*, and the rules for chip integration in *Tarbert-RIB integration notes*.

Top ports
---------

Every port is synchronous to the clock named, sampled and launched at its rising edge. Buses are
little-endian.

=======================  ====  =====  ============  =====  ====================================================
port                     dir   width  clock         edge   function
=======================  ====  =====  ============  =====  ====================================================
``ingest<i>_tdata``      in    64     clk_ingest    west   beat of lidar i (i = 0 to 3)
``ingest<i>_tvalid``     in    1      clk_ingest    west   beat valid
``ingest<i>_tlast``      in    1      clk_ingest    west   last beat of a configuration packet
``ingest<i>_tready``     out   1      clk_ingest    west   registered ready, 0 from the assertion of either
                                                           reset until the flush handshake is done
``clk_ingest``           in    1                    west   ingest clock, 750 MHz
``rst_ingest_n``         in    1      async         west   ingest reset of all four lanes, active low
``readout_tdata``        out   256    clk_core      east   image beat, 16 columns of one row
``readout_tvalid``       out   1      clk_core      east   beat valid
``readout_tlast``        out   1      clk_core      east   beat 2047 of an image
``readout_tready``       in    1      clk_core      east   beat accepted
``clk_core``             in    1                    south  core clock, 1.0 GHz
``rst_core_n``           in    1      async         south  core reset, active low
``clk_test``             in    1                    south  test clock, 400 MHz, read by the shift clock
                                                           generator only
``test_mode``            in    1      static        south  0 functional, 1 shift and capture
``test_scan_en``         in    1      async         south  scan enable request, 1 shift, 0 capture
``test_scan_in``         in    36     phase clock   south  scan chain inputs, chain c on bit c
``test_scan_out``        out   36     phase clock   south  scan chain outputs
``test_shift_clock``     out   1      clk_shift0    south  ring state 0 while test_mode is 1, else 0
``status_select``        in    4      clk_core      south  counter select
``status_count``         out   16     clk_core      south  selected counter, registered
=======================  ====  =====  ============  =====  ====================================================

The ingest inputs have 600 ps of the 1.333 ns period outside the block, as do the tready outputs. The
readout and status ports have 450 ps of the 1.0 ns period outside. In shift and capture, the scan
data ports are timed with 4 ns outside against ``test_shift_clock``.

Partition ports
---------------

``rib_partition`` has no parameter that differs between copies. Every port is registered inside the
partition, except ``test_scan_en``, which comes from a register of the top's shift clock generator.
A valid/ready link moves a transfer at a rising edge where both are high. Every ready that a
partition drives is registered and ends a two-entry input buffer, so each link moves one transfer
every cycle while the source has data and the sink has room.

==========================  ====  =====  ==========================================================
port                        dir   width  function
==========================  ====  =====  ==========================================================
``clk``                     in    1      clk_core in functional mode, the partition's phase clock in
                                         shift and capture
``rst_n``                   in    1      the top's synchronized core reset, synchronous, active low
``beat_valid``              in    1      beat from lane sync p
``beat_ready``              out   1      registered ready
``beat_data``               in    64     beat, bit 61 always 0
``beat_last``               in    1      tlast of the beat
``beat_restart``            in    1      first beat after a lane resynchronization
``pout_valid``              out   1      crossbar item from this lane
``pout_ready``              in    1      crossbar room
``pout_dest``               out   2      owner partition of a point, 0 for a marker
``pout_data``               out   27     crossbar item
``pin<s>_valid``            in    1      item from source s (s = 0 to 3), whose sensor number is s
``pin<s>_ready``            out   1      registered ready
``pin<s>_data``             in    27     crossbar item
``frame_parity``            in    1      parity of the frame being built
``frame_advance``           in    1      one-cycle pulse that ends a frame
``frame_drained``           out   1      drained report
``frame_drained_parity``    out   1      parity of the frame that the report closes
``word_req_valid``          in    1      readout word request
``word_req_index``          in    11     readout beat index, row in bits 10:5, q in bits 4:0
``word_valid``              out   1      cleaned word, WORD_LATENCY cycles after its request
``word_data``               out   64     cleaned word
``count_dropped``           out   16     points dropped in this lane, saturating
``count_config_error``      out   16     configuration errors in this lane, saturating
``test_mode``               in    1      static test mode
``test_scan_en``            in    1      scan enable from the generator register, also holds the
                                         SRAM enables off
``test_scan_in``            in    8      chains 0 to 7 of this partition
``test_scan_out``           out   8      chains 0 to 7 of this partition
==========================  ====  =====  ==========================================================

Partition p's ``pout`` link feeds the four VOQs of source p, and its ``pin<s>`` links come from VOQ(s,p).
The partition's ports take 300 ps of each 1 ns port path and the top takes 700 ps.

Ingest beats
------------

A beat's kind is in ``tdata[63:62]``, so a decoder can find its place in any beat. Bits 61:48 are
reserved and ignored.

===================  =====  ===========================================================================
kind                 code   payload
===================  =====  ===========================================================================
point                00     x = tdata[15:0], y = tdata[31:16], z = tdata[47:32], signed cm, sensor frame
frame marker         01     frame number = tdata[7:0], the number of the frame that the marker closes.
                            Bits 47:8 are ignored
config header        10     none. Bits 47:0 are ignored
config payload       11     v0 = tdata[15:0], v1 = tdata[31:16], v2 = tdata[47:32], signed 16-bit
===================  =====  ===========================================================================

``tlast`` matters only in a configuration packet. A point or marker with ``tlast`` is taken as if
``tlast`` were 0.

Each lane's FIFO holds 128 words of ``{tdata[63:62], tlast, 13'd0, tdata[47:0]}``, written by the
ingest side from its input register and read by the core side. The reserved bits are not registered. ``tready`` is registered. It is high in a cycle
when the FIFO still has an entry for a beat accepted in that cycle, so a lane takes a beat every
``clk_ingest`` cycle until its FIFO is full. A lane whose beats are not read takes 131 beats, 128 in
the FIFO and 3 in the output registers of its read side, and then holds ``tready`` low.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a header and exactly four payload beats carrying, in order, r00 r01 r02, r10 r11 r12,
r20 r21 r22 and tx ty tz. The coefficients are Q2.14 and the translations are in cm. ``tlast`` is set
on the fourth payload beat and on no other beat of the packet. The packet loads shadow registers and
becomes the lane's active transform when its fourth payload beat is taken, so every point uses the
transform of the last complete packet before it in its stream.

The decoder states and the outcome of every beat are below. An error adds one to the lane's
configuration error counter, once per bad packet or stray run.

=================  ========================  ==============================================================
state              beat                      outcome
=================  ========================  ==============================================================
idle               header, tlast 0           collect payload 0
idle               header, tlast 1           error, idle
idle               payload, tlast 0          error, discard
idle               payload, tlast 1          error, idle
collect k < 3      payload, tlast 0          collect payload k + 1
collect k < 3      payload, tlast 1          error, packet dropped, idle
collect 3          payload, tlast 1          packet becomes active, idle
collect 3          payload, tlast 0          error, packet dropped, discard
collect            header, point or marker   error, packet dropped, then the beat is taken as in idle
                                             (a header with tlast adds a second error)
discard            payload, tlast 0          dropped, discard
discard            payload, tlast 1          dropped, idle
discard            header, point or marker   idle, then the beat is taken as in idle, with no error for
                                             the discard run
=================  ========================  ==============================================================

A packet cut short by ``tlast`` and a packet with too many payload beats both leave the previous
transform active. After ``rst_n``, and before it decodes a beat that carries ``beat_restart``, the
decoder returns to idle without an error and has no active transform, so it drops every point until a
packet becomes active.

Frame numbers and lane synchronization
--------------------------------------

Lane sync sits at the top between each FIFO's read side and its partition's beat link. For each lane
it keeps E, the number of the frame that its next forwarded marker closes. A marker numbered N is
compared with E modulo 256: with d = (N - E) mod 256 the marker is equal for d = 0, ahead for d from 1
to 127 and behind for d from 128 to 255.

===========  ==============================================================================================
state        behaviour
===========  ==============================================================================================
SEEK         entered by a core reset. Every beat is discarded up to and including the first marker, whose
             number N is recorded, then WAIT.
WAIT         nothing is taken, so the FIFO fills and ``tready`` falls. When every lane waits, B is one
             more than the largest recorded number, compared modulo 256 around lane 0's, and every E is
             set to B. A lane that recorded B - 1 enters RUN, the others SKIP.
SKIP         points, configuration beats and markers behind B are discarded. Marker B - 1 is discarded
             and the lane enters RUN. A marker equal to or ahead of B is taken by the RUN rule.
RUN          points and configuration beats are forwarded. A marker equal to E is forwarded and E
             increases by one. A marker behind E is discarded. For a marker ahead of E, a marker
             numbered E is inserted, E increases by one and the real marker stays at the FIFO head,
             until it is equal.
RESEEK       entered by an ingest reset after the lanes have agreed on B. Beats are discarded up to the
             first marker that is not behind E, which is then taken by the RUN rule.
===========  ==============================================================================================

An ingest reset before the lanes have agreed since the last core reset returns every lane to SEEK and
drops the recorded numbers. The first beat forwarded after SEEK, SKIP or RESEEK carries
``beat_restart``. Markers reach the partition with their number in ``beat_data[7:0]``, and an
inserted marker is ``{2'b01, 54'd0, E}``. The partition ignores the number.

The rules assume lidars whose frame numbers come from one time base. At a core reset their numbers
lie within 63 of each other, and after an ingest reset each lidar resumes less than 64 frames from the
frame being built. A lidar that jumps 128 or more frames ahead has its markers compared as behind and
discarded until the numbers wrap.

A lidar that leaves out markers without a reset has the points before its next marker binned into the
earliest frame that its lane has not closed, which the first inserted marker closes. The frames after
it, up to and including the one the real marker closes, get nothing from that lane.

Crossbar items
--------------

The partition sends one 27-bit item per point that survives quantization and one per marker.

=========  ==============================================================
bits       point item
=========  ==============================================================
26         0 (1 for a marker, whose other bits are 0)
25:23      bank
22:15      bank address {row[5:0], q[4:3]}
14:13      cell slot, column[1:0]
12:0       range code
=========  ==============================================================

``pout_dest`` is the owner partition. The crossbar holds 16 VOQs, VOQ(s,d) for source s and destination
d, each VOQ_DEPTH (4) deep. A point enters VOQ(s, dest). A marker waits until every VOQ of its source
has room and then enters all four in the same cycle, behind that source's earlier points.

Inside partition d, each bank queue takes at most one point a cycle, from the first input in an order
of the four that requests it. Each input counts the points taken from it since the last
``frame_advance``, and when one count would pass 4095 all four are halved. In a cycle in which an input
holds no point and another does, a count below the lowest count among the inputs that hold a point is
raised to that count. Every ORDER_PERIOD (16) cycles the inputs are put in order of their counts, the
lowest first and the lowest number on a tie, and the order applies from the next cycle. An input also
counts the points that its bank takes from other inputs while it waits, and once that count reaches
BANK_WAIT_LIMIT (15) it comes before every input whose count has not, in the same order among such
inputs. The wait count returns to 0 when the input's point is taken. At most 18 points of other inputs
therefore enter a bank queue while an input waits on it. Inputs that wait on one bank in step leave it
one after another, and an input that falls behind the others in a frame is served first until it has
caught up. Points that an input sent while the others had none for this partition do not count against
it when they come. An input whose bank queue is full, or that loses arbitration, holds its point, and the inputs
behind it wait. A bank queue is BANK_QUEUE_DEPTH deep and takes a point only when its count at the start
of the cycle is below the depth. An input that has taken a marker is held until ``frame_advance``. No
input is taken during the initialization sweep.

Point arithmetic
----------------

Every value below is exact, and the reference model computes the same bits.

=================  ===============================================================================================
step               rule
=================  ===============================================================================================
drop at decode     no active transform, or x = y = z = 0
transform          for row j: S = rj0 x + rj1 y + rj2 z (exact), V = ((S + 8192) >>> 14) + tj, with >>> the
                   arithmetic shift. V below -131072 or above 131071 drops the point, else X, Y, Z = V as
                   18-bit signed cm
body cut           -250 <= V0 <= 250 and -100 <= V1 <= 100 (the rounded rows of x and y, in cm of the vehicle
                   frame, bounds included, whatever V2) drops the point, in the same stage as the saturation
CORDIC             16 micro-rotations, two per cycle, x and y 24-bit signed, angle 20-bit modulo 2^20 per turn,
                   A_i = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.
                   Step i: if y >= 0 then x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A_i, else
                   x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A_i
azimuth CORDIC     x0 = X << 2, y0 = Y << 2. If x0 < 0: (y0, -x0, 2^18) when y0 >= 0, else (-y0, x0, 3 * 2^18),
                   otherwise (x0, y0, 0). Azimuth az = z mod 2^20, rxy = x
z scaling          zK = (Z * 26981 + 2048) >>> 12, beside the azimuth CORDIC
elevation CORDIC   x0 = rxy, y0 = zK, z0 = 0, no pre-rotation. Elevation el = z as 20-bit signed, r2 = x
column and row     column = az[19:11], step = el >>> 11, row = step + 48. A row outside 0 to 63 drops the point
range code         code = (r2 * 386669) >> 24. A code of 8191 or more drops the point
=================  ===============================================================================================

A sensor point (2000, 0, 300) cm under the identity transform lands in row 60 with range code 505, and
(1000, 0, -300) cm in row 24.

The body cut takes the vehicle's own body footprint out of the image: a point on the vehicle, such as a
bumper edge at (240, 60, 40) cm (range 250.6 cm, row 61), is dropped. The cut is by footprint, not by range, and (251, 0, z) or (0, 101, z) are kept. A point is
dropped once and counted once, whatever the number of its reasons. A frame marker carries no coordinates
and is never cut or counted.

Image, cells and banks
----------------------

=================  ================================================================================
item               rule
=================  ================================================================================
cell               16 bits: parity[15], sensor[14:13], range code[12:0] in 4 cm units
empty cell         range 8191 (no return), sensor 0
word               64 bits, the four cells of one row and one column group, slot k in bits
                   16k+15:16k, lowest column in slot 0
column group       g = column[8:2], 128 per row
owner              partition (g[1:0] + g[6:5]) mod 4
local group        q = g[6:2], 32 per row in every partition
bank               (q[2:0] + row[2:0]) mod 8
bank address       {row[5:0], q[4:3]}
cell slot          column[1:0]
=================  ================================================================================

A cell is present in frame F when its parity equals F mod 2 and its range is not 8191. The frame
parity after a core reset is 0, so the first frame after a core reset has parity 0.

Bank pipeline
-------------

Each bank is one single-port SRAM of 256 words with one read-modify-write pipeline.

=====  ========================================================================================
cycle  action
=====  ========================================================================================
0      read issued, for the head of the bank queue or for a readout request
1      SRAM output registered at the end of the cycle
2      merge of a point, or cleaning of a readout word
3      write of the merged word, or write-back of a readout word
=====  ========================================================================================

The port is given in this order: initialization sweep, write, readout read, point read. A point reads
only in a cycle without a write, so a bank completes one point every two cycles. A readout read never
meets a write, a point or the sweep (see the table of meeting requests below).

A point merges into a base word. The base is the merged word of the youngest older point to the same
word that has not yet written when this point reads: the write register when that point writes in
this point's merge cycle, else the word written in the cycle before, else the registered read data.
The stored word is therefore always that of merging the points in their read order.

Merge of a point with range r and sensor s into slot k in frame parity P: if the stored cell's parity
is not P, or the 15-bit key {r, s} is smaller than the stored {range, sensor}, the slot becomes
{P, s, r}. The other slots are unchanged.

After ``rst_n`` every partition writes all 256 addresses of all eight banks in parallel with
``64'h1FFF_1FFF_1FFF_1FFF`` (empty at parity 0), one address a cycle, and takes no point or marker
from its inputs until the sweep ends.

Frame end and readout
---------------------

A partition reports ``frame_drained`` when its sweep has ended, all four inputs are held at markers,
and no point is in a bank queue or a bank pipeline. The report is registered and carries
``frame_drained_parity``, the registered ``frame_parity`` of the frame it closes. The cycle in which
``frame_advance`` arrives never reports drained.

Frame control latches each partition's report whose parity tag equals the frame parity and ignores
the others, which are stale reports of the frame before. When it has latched all four it starts the
readout of frame F and issues word indices 0 to 2047, one a cycle while the readout unit has room.
After the last beat is accepted it pulses ``frame_advance`` for one cycle and inverts
``frame_parity`` in the same cycle. The partitions release their held inputs on it.

A word request carries the beat index: row = index[10:5] and b = index[4:0]. Every partition returns
the word of its own column group in (row, q = b). The partition reads it in the pipeline above and
returns it WORD_LATENCY = 4 cycles after the request is at its pins: request at the pins in cycle t,
read in t + 1, output registered at the end of t + 2, cleaned in t + 3, ``word_valid`` and
``word_data`` at the pins in t + 4, and the write-back, if any, in t + 4. Readout requests bypass the
bank queues.

Cleaning of a word in frame parity P: a slot whose parity is P and whose range is not 8191 is output as
stored, every other slot as ``{P, 2'b00, 13'h1FFF}``. If any slot's parity is not P, the cleaned word
is written back, so a cell left unwritten for two frames never appears present.

Readout beat i (i = row * 32 + b) holds columns 16b to 16b + 15 of its row, the lowest column in bits
15:0. Partition p's word goes to bits 64j+63:64j with j = (p - b[4:3]) mod 4. ``readout_tlast`` marks
beat 2047.

The readout round trip is L = 6 cycles, WORD_LATENCY plus the top's two registers: the index is
registered in frame control in its issue cycle, the partition answers 4 cycles after the request
reaches its pins, and the beat register at the port loads in the cycle the words arrive. The first beat
of a frame is at the port L cycles after its first index. The readout unit holds L + 1 = 7 beats (a
ring of 6 and the port register) and issues an index only while it has a free place for the beat, so
with ``readout_tready`` high an image leaves in at most 2048 + L cycles from its first index.
``readout_tready`` may be low in any cycle. The beat at the port is then held with ``readout_tdata``
and ``readout_tlast`` unchanged, and index issue stops when the unit is full.

With no point contending and the image before fully read out, the first beat of an image is at the
port at most 48 ``clk_core`` cycles after the last closing marker is taken at the ingest ports. Every
point of the image was taken at least one ``clk_ingest`` cycle before that marker, so it is written to
its FIFO by the edge at which the marker is taken. A write pointer passes two synchronizer flops and a
register, so the core side reads a beat at most 4 cycles after its write, and lane sync takes it from
the FIFO's output register 2 cycles later. A point reads its bank 30 cycles after it leaves the FIFO
output (*Tarbert-RIB design specification*, Architecture) and writes it 3 cycles later, which ends
the bank pipeline, so every point of the image has left the banks within 39 cycles of the marker
being taken. The marker itself is written one ``clk_ingest`` cycle after it is taken, and the bank
switch holds its input 29 cycles after the marker leaves the FIFO output, at most one ``clk_ingest``
cycle plus 35 cycles after the marker was taken. That is also within 39 cycles, because a
``clk_ingest`` cycle is shorter than 4 ``clk_core`` cycles. The drained report is registered at the
next edge, frame control latches it one cycle later and issues index 0 from the cycle after that, and
the first beat is at the port L = 6 cycles after the index, which gives 39 + 1 + 2 + 6 = 48 cycles.

Status counters
---------------

All counters are 16 bits, saturate at ``16'hFFFF`` and are cleared by the core reset only, as are the
registers between them and ``status_count``.
``status_select`` is registered, and ``status_count`` shows the selected counter two ``clk_core``
cycles after a select is applied.

============  ===========================================================================================
select        counter
============  ===========================================================================================
0 to 3        points dropped in lane p: no active transform, zero point, saturated coordinate, a point
              in the vehicle's body footprint (body cut, in Point arithmetic), row outside 0 to 63, or
              range code 8191 or more. A point with several of these reasons counts once, and a marker is
              never counted
4 to 7        configuration errors in lane p
8 to 11       markers inserted by lane sync i
12 to 15      beats discarded by lane sync i, markers included, in SEEK, SKIP, RESEEK and for behind
              markers in RUN. Beats removed by the flush of an ingest reset are not counted
============  ===========================================================================================

Resets
------

Both resets are asynchronous and active low. Each is synchronized into ``clk_core`` and
``clk_ingest`` with asynchronous assertion and synchronous release, and the logic resets synchronously
from the synchronized copies. The ingest reset's asynchronous copies close the ``ingest<i>_tready``
ports and nothing else. The logic that it resets in each domain (the write and read sides of each FIFO
and lane sync) takes a clocked copy, made from the asynchronous one by a two-flop synchronizer. The
clocked copy falls at the second or third edge of its clock after the assertion, so every register
behind it sees the reset from the same cycle. The ingest side's clocked copy also holds every
``ingest<i>_tready`` low, so a port stays closed until the registers behind it have been reset, also
after a pulse that holds no ``clk_ingest`` edge, whose asynchronous copy is released before the clocked
copy has fallen. The readout port has its own copy of the core reset, which drops
``readout_tvalid`` at the assertion.

Core reset alone
    Every ``ingest<i>_tready`` and ``readout_tvalid`` falls at the assertion. Both pointers of every
    FIFO are cleared, and each side leaves reset only once the other side's pointer is cleared. Every
    core register is reset: lanes enter SEEK, the frame parity is 0, a readout under way is abandoned,
    and the status counters are cleared, so ``status_count`` is 0 from the first ``clk_core`` edge after
    the assertion, whatever the reset's length. A beat held in an ingest input
    register is lost. After release each partition runs its 256-cycle initialization sweep.

Ingest reset alone
    Every ``ingest<i>_tready`` falls at the assertion. Each write pointer stops at the clocked copy and
    is never cleared by this reset. A beat held in an ingest input register is lost. The core side
    empties each FIFO up to its stopped write pointer for as long as its clocked copy of the ingest reset
    is low and for 7 core cycles after, so every beat written before the write pointer stopped is gone.
    Every lane then enters RESEEK, or SEEK if the lanes had not yet agreed since the last core reset. A
    beat that lane sync forwards in the cycle of its clocked copy goes on whole, with the frame number
    counted for it. The partitions, the frame control, a readout under way and the status counters are
    not affected, and beats already past the FIFOs go on.

Both
    The core reset's outcome, with ``tready`` low until both are released.

First transfer after a reset
    ``tready`` rises once the ingest side has seen the core side's flush-done indication fall and
    rise again through its synchronizer, the resets are released, and the FIFO has room. After
    either reset, flush-done rises 8 ``clk_core`` cycles after the core side's copies of both resets
    are high, 7 flush cycles and one for its register. Every synchronizer has two flops, so
    ``tready`` stays low for more than 9 ``clk_core`` cycles plus 3 ``clk_ingest`` cycles after the
    later release (13.0 ns at the nominal clocks), and rises at most 12 ``clk_core`` plus 4
    ``clk_ingest`` cycles after the later release when the FIFO has room (17.3 ns). The core side's
    copy of the core reset rises at the second ``clk_core`` edge after the release, more than one and
    at most two cycles later. Its clocked copy of the ingest reset passes two more flops and rises
    more than three and at most four cycles after the release. Flush-done follows 8 cycles after the
    later of the two and reaches ``clk_ingest`` at the second edge of its synchronizer, more than one
    and at most two ``clk_ingest`` cycles later. The flush handshake enters its ready state at the
    next ``clk_ingest`` edge, and the registered ``tready`` rises at the edge after it. The lower
    bound is thus that of a core reset released last, and the upper bound that of an ingest reset
    released last. The ingest side's own copies of the resets are high at most four ``clk_ingest``
    cycles after the release, well before flush-done arrives, so they do not lengthen the wait. A
    beat accepted in the first cycle of ``tready`` is written to the FIFO and taken by lane sync in
    SEEK or RESEEK like any later beat.
    ``readout_tready`` and ``status_select`` may be driven in the first cycle after the core reset.
    ``readout_tvalid`` stays low until the next frame is read out, and ``status_count`` is 0 two cycles
    after the release.

Where requests meet
-------------------

==================================================  =====================================================
case                                                outcome
==================================================  =====================================================
points of one source to one bank                    merged in stream order, through one VOQ and one input
points of several sources to one bank queue         one a cycle, in the order of Crossbar items. The
                                                    order is free, since the key rule makes the stored
                                                    cell independent of it
points to one word in flight in the bank pipeline   merged in read order through forwarding (bank pipeline
                                                    above), so the word equals merging them in that order
equal range codes in one cell                       the lower sensor wins in either order, and an equal
                                                    key leaves the cell unchanged
a point of the frame before in a cell               its parity differs, so the cell is taken as empty
a marker behind points of its source                enters all four VOQs behind them, holds each
                                                    destination's input. Later points of that source wait
                                                    and belong to the next frame
markers of several sources                          free order. A frame ends only when every input of every
                                                    partition is held
a drained report and frame_advance                  the advance cycle never reports, and a report of the old
                                                    parity that arrives after the advance is ignored
readout read and readout write-back in one bank     never meet: one bank's requests are 7, 8 or 15 beats
                                                    apart and a write-back follows its read by 3 cycles
readout and points                                  never meet: every input is held during readout, and
                                                    points wait in the VOQs, FIFOs and ingest ports
initialization sweep and points or markers          no input is taken until the sweep ends, and the report
                                                    waits for it
configuration packet cut short or too long          previous transform stays active, one error
stray payload beats                                 one error per run, discarded up to a beat with tlast or
                                                    any beat of another kind
points around a configuration packet                a point before the packet uses the old transform, a
                                                    point after its fourth payload beat the new one, and a
                                                    point inside it drops the packet with an error
a point with several drop reasons                   dropped and counted once, also a point in the body
                                                    footprint that is saturated or outside the rows
a marker after a point in the body footprint        the marker closes its frame and is not counted. The
                                                    body cut, like the saturation, is masked for markers
markers equal, behind or ahead of E                 forwarded, discarded or preceded by inserted markers
                                                    (lane synchronization above)
core reset and ingest reset alone, or both          as in Resets above
first access after either reset                     as in Resets above
readout_tready low                                  the beat at the port is held, and no beat is lost or
                                                    repeated
==================================================  =====================================================

Protocol model results
----------------------

The frame protocol and the bank pipeline were model-checked before their RTL was written. The frame
model runs two lanes into two partitions with one register of delay each way across the partition
ports, and checks that every image takes exactly one frame number from every lane, that no readout
starts on a stale drained report and that the protocol never deadlocks. The bank model runs one
bank's pipeline cycle by cycle with readout reads and write-backs, and checks the stored words
against a reference that merges the points in their read order and that a readout write-back never
meets a readout read. Both pass, the frame model with 14,284,200 states and the bank model with
13,789,888. The rules above that the models decided are:

* The flush after an ingest reset runs until every beat written before the assertion is gone. A flush
  that stopped once at a lagging synchronized write pointer left a marker of the old stream, which the
  lane took as the boundary for the restarted lidar's points and merged a point of frame 16 into image
  15.
* In SKIP a marker at or ahead of B is taken by the RUN rule, so a lane cannot wait for a B - 1 that
  its lidar skipped. With the single ingest reset returning every lane to SEEK before agreement, the
  strict rule also passed.
* The bound on how far a lidar may resume ahead after an ingest reset. Repeated resets that each
  skipped a frame left a lane's markers compared as behind.
* The drained report carries its parity. As a plain level it let frame control start a second readout
  right after the advance, while the partitions still held the old frame's markers.
* The merge base includes the word written in the cycle before. Without it, two points to one cell
  read two cycles apart lose the older one, because it writes after the younger one reads and has
  left the write register by the younger one's merge.
* The bank rule (q[2:0] + row[2:0]) mod 8. With q xor row, bank 5's read of beat 129 met the
  write-back of beat 126.
