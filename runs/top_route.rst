Top clock tree and routing
==========================

``tarbert_rib`` was taken from placement to a merged GDS with the routed partition's views (LEF, SS, TT
and FF Liberty written from the routed ``rib_partition``, and its GDS). The commands were ``make
finish-top gds-top handoff-top`` with ``TOP_VIEWS`` pointing at a copy of those views, on 5387763 with
the working tree's flow changes. Earlier passes ran on the views of the placed partition.

Channel
-------

Placing the north partitions on the top's M4 tracks moved them north by 8 nm and left a 10.008 um
channel. The north copies now move south onto the track grid instead, and the south copies and the
FIFOs north, which gives 9.960 um. The mirrored copies keep their pins on the tracks only for channels
of 10.008 um less a multiple of 48 nm, so 9.960 um is the widest channel within the bound. The
floorplan check now fails a channel over 10 um or more than one M4 track under it::

  FAIL partitions/channel: channel 10.008 um high (9.952 to 10.000 um)     old floorplan
  PASS partitions/channel: channel 9.960 um high (9.952 to 10.000 um)      routed top

Clock tree
----------

The trees start at the six clock muxes (``clk_core`` to the top's registers and to each partition,
``clk_ingest`` to the FIFO write side) and at ``clk_test`` for the shift clock generator. The phase
clocks enter the muxes' test inputs, so in shift and capture every register and partition is clocked
through exactly the buffers of ``clk_core`` and ``clk_ingest``. The generator is moved to the muxes
before the tree is built, since the placer had left it 35 to 80 um south of them beside its test
ports. Trunks are on M5 to M7, with BUFx12f under a BUFx24 root, leaves of at most 16 registers within
20 um, a skew bound of 30 ps (sign-off's bound at port registers on ASAP7) and 60 ps of register pin
slew. Each partition's clock pin is a sink whose insertion delay the tree builder takes from the view.
The FIFO clock pins are held out of the tree and then hung, each on its own BUFx12f, from the nearest
net of their clock's tree that drives leaf buffers. Fed from a leaf net instead, ``rclk`` arrived 78 ps
after the registers.

The scan chains were stitched by place before the tree existed, so two links in three joined flops on
different leaves, and hold repair put a buffer or more on each of those (4,166 of 6,390 hold cells
before the change). Each top chain is now reordered leaf by leaf after the tree is built, keeping its flops
and its first and last flop. Links across leaves fell from 882 to 1,273 per chain to 160 to 172.

==========================================  ===============  ===============
clock arrival, final layout                 SS               FF
==========================================  ===============  ===============
top registers on ``clk_core``               378 to 513 ps    214 to 293 ps
partition clock pins                        180 to 182 ps    103 ps
partition pins plus the views' insertion    458 to 523 ps    267 to 297 ps
``clk_ingest`` registers                    310 to 329 ps    172 to 189 ps
==========================================  ===============  ===============

Global route
------------

The first global route kept 25% of every layer back and overflowed by 4,931 tracks, all in the two
12.5 um lanes beside the keep-out, where the north partitions' links run on the vertical layers.
Wires led round the lanes spread the register clock arrivals from 27 to 132 ps and left setup at
-128.7 ps after repair. Keeping 10% of M3, M5 and M7 back and 25% of the horizontal layers gave -7.3 ps
before repair on the same cells, against -108.9 ps (25% everywhere), -125.2 ps (clock on M4 to M7),
-50.1 ps (15% everywhere) and -65.7 ps (20% and 5%).

Detailed route
--------------

The first detailed route left 913 faults, 851 of them M4 spacing at the pins of FIFOs 0 and 1, the
mirrored copies. Their pins end 24 nm from their own M4 supply bars, and the pin vias met the bar ends.
Flush with the spine edge and 56 nm off it both failed so; 8 nm off it routed clean but for the 8 nm
sliver to partition 1. The mirrored FIFOs stand 152 nm off the edge, which is the 8 nm position on the
36 and 48 nm track grids, and every later route ended with no fault. Antenna checks found nothing.

Results
-------

==============================  ============  ============  ============  ============
figure                          first route   FIFOs 8 nm    placed views  final
                                                            0 faults
==============================  ============  ============  ============  ============
partition views                 placed        placed        placed        routed
setup WNS / TNS (extracted)     \             \             -16.3 / -190  +44.8 / 0
setup at global route           -30.1 ps      \             \             -3.6 ps
hold (flow SDC)                 met           met           met           +8.4 ps
slew faults                     31 (GR)       \             25            0
hold cells, share of area       12.5% (GR)    9.06%         \             2.04%
router faults                   913           6             0             0
==============================  ============  ============  ============  ============

Slack in ps; GR marks a figure at global route. The slew faults with the placed views were mostly the
partitions' clock pins, which that view gives the 698 fF of an unbuffered clock net.

The final layout has 24,882 cells with taps (3,898 um2), 738 clock buffers, 1,102 hold cells and
375 mm of wire. Sign-off's clock, placement, macro and routing checks pass::

  PASS  electrical   19 of 19 items passed
  PASS  routing      5 of 5 items passed
  PASS  macros       11 of 11 items passed
  PASS  clocks       18 of 18 items passed
  clock_latency_ns=0.739 (shift, SS)  clock_skew_ns=0.240  port_skew_ns=0.200  clock_slew_ps=16.8

The first slack run failed on two constraint questions, which the constraints now settle: the scan
enable's hold was checked at the phase edge where it is launched, and the functional bound on the
scan data ports was 1 ns although the scan inputs carry the hold delay that shift mode needs.

The whole sign-off run on 8cc74a7 then failed slack on the tester's data inputs in shift and capture::

  fail hold/shift/SS: -0.21067 ns, status_select[0] to u_status.select_q[0]/D; 98 of 19709 endpoints miss
  fail hold/capture/SS: -0.21067 ns, status_select[0] to u_status.select_q[0]/D; 246 of 19709 endpoints miss

``test_shift_clock`` leaves the generator at 408 ps (SS) without passing the tree, while phase 0
reaches the registers at 793 ps, 234 ps of it on the buffered net from the phase register to the mux.
The flow SDC times these ports against ``clk_core`` at its mean arrival, so hold repair never sees the
difference. The same run failed the functional SDC's limit on ``set_max_delay`` (4 where at most 1
is allowed), the shift-mode gate-level simulation (an assertion in ``rib_bank``), four unread
``ingest*_tdata[61]`` inputs and the level check (the partition's run predates an RTL change).
Equivalence, crossings, electrical, clocks, DRC, LVS, IR, power, routing and macros passed::

  setup_slack_ns=0.0328  hold_slack_ns=-0.2107  ir_drop_pct=1.53 (limit 1.92)  power_mw=113.2
  drc_violations=0  router_violations=0  utilisation_pct=87.7

Not run: flat timing across the hierarchy and the shift-mode IR script. The partition's views used
here are those of its routed database as written before its last rebuild; its GDS is from that
rebuild.
