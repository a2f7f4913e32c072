Scan shift and four-state checks
================================

Two of the project's own checks cover what sign-off leaves to the design team: a gate-level scan
shift simulation through every chain of the stitched netlists, and a short four-state simulation of
the top in which no control output may be unknown once reset has ended.

Scan shift simulation
---------------------

The placed layouts are read as DEF and written as flat Verilog netlists with OpenROAD
(``scripts/scan_shift/netlist.tcl``). ``scripts/scan_shift/chains.py`` then walks every chain back
from its ``test_scan_out`` bit through buffers, inverters, scan flops, the top's scan retiming
registers and the partition's ports to the ``test_scan_in`` bit of the same index. It fails on a
chain that ends elsewhere, a flop in two chains, a scan flop in no chain, a cell in the path that is
not a buffer, inverter or flop, a chain that leaves its level or block, and chains of one level that
differ by more than one flop. It writes the chain map (order, inversion in front of each stage, the
clock gates of each flop), which is the reference for test patterns.

The testbenches (``partition_scan_tb``, ``top_scan_tb``) run the netlist in Verilator with the kit's
cell models and the project's macro models, from a random start state. They keep the state that a
tester expects in every stage and compare every bit that leaves every chain with it. Before and after
each capture edge they compare every flop of every chain with that state as well, so the order and
the inversions of the map are checked, not only the chain lengths. A capture loads the functional
input of each flop whose clock gate is open, as sampled just before the edge, and the unload that
follows compares those bits at the scan outputs.

At the top the testbench works as a tester would, from ``test_shift_clock`` alone. It counts ring
states from its rising edges, shifts the top and retiming stages on phase 0 and partition p's stages
on phase p, and treats each held revolution as the change of mode that the generator makes. It lowers
``test_scan_en`` in the middle of ring state 0, 1, 2 and 3 in turn, takes the capture pulses, raises
it in the same state, and unloads, so every partition has its chains loaded, captured and unloaded
with the enable changed at each of the four phase offsets. It also checks that the held revolution
falls where the integration notes put it, and that the scan enable at each partition's pin changes at
least 5 ns from every edge of that partition's clock (R7).

The retiming registers make the partitions' chains longer at the ports than inside. A chain of L
flops in partition 1, 2 or 3 is seen L + 1 shifts long, because its phase captures the input
register's bit in the same revolution. In partition 0, which shares phase 0 with the retiming
registers, it is seen L + 2 shifts long.

Zero-delay hazard
~~~~~~~~~~~~~~~~~

In the first run of the partition, 28,089 checks failed, from the first compared bit of six of the
eight chains on, while chain 7, with two of its 733 flops behind clock gates, passed. A flop behind a
clock gate gets its clock one evaluation after the flops on the ungated clock, and with the kit's
flops switching in zero time it took the new value of the flop before it, so the chain shifted
through. The simulation copies of the kit's models
(``build/scan_sim/cells.v``) therefore give every flop and latch output 10 ps of delay. The copies
also carry the LVT and SLVT names, for which the kit has no models of its own.

Scan output tie net
~~~~~~~~~~~~~~~~~~~

The first netlist of the placed partition had ``test_scan_out[0]`` driven twice. Before stitching, a
tie cell drove that output and also the constant input of a flop in the azimuth CORDIC. The stitching
moved the port to the chain's last flop but left the tie net with the port's name, so the Verilog
writer joined the two, and that flop's input read the chain. The stitching now renames such a net
(``scan_tie_<chain>``), and the netlist script stops on any net that bears a port's name without being
the port's net.

Four-state check
----------------

``scripts/xcheck/xcheck_tb.sv`` drives the top from X with known inputs: both resets, random ingest
traffic of markers, configuration packets and points on all four lanes with gaps, a random
``readout_tready`` and status select, an ingest reset and a core reset alone in mid-traffic, then a
test session (core reset, shift, capture) on ``clk_test`` with the core and ingest clocks stopped,
and a return to functional mode with ``clk_test`` stopped. From the end of the first reset every
``ingest<i>_tready``, ``readout_tvalid``, ``readout_tlast``, ``status_count`` and
``test_shift_clock`` is sampled at every falling edge of its clock and must be known. The run also
requires traffic on every lane and at least one complete readout frame, so an idle design cannot
pass.

Results
-------

The scan shift runs read the layouts through ``make scan-partition`` and ``make scan-top``
(``SCAN_STAGE=final`` for the routed databases), the four-state runs ``make xcheck-rtl`` and
``make xcheck-netlist``. Every run starts from a random state (seed 1).

==========================  ===========================  =================================================
run                         netlist                      result
==========================  ===========================  =================================================
scan shift, partition       placed partition, two        SCAN PASS in both. 8 chains of 734 and 7 x 733
                            successive placements        stages, 3,020 or 3,021 bits compared per chain,
                                                         52,785 flop states checked around 4 captures,
                                                         none wrong; 16 s a run
scan shift, top             routed top with four routed  SCAN PASS. 36 chains, 6,325 or 6,326 bits compared
                            partitions                   on each top chain and 7,118 to 7,120 on each
                                                         partition chain, 296,380 flop states checked
                                                         around the captures of the four enable offsets,
                                                         none wrong, no scan enable change within 5 ns of
                                                         a partition clock edge, every held revolution
                                                         where expected; 79 us simulated in 37 minutes
four-state, RTL             RTL and macro models         XCHECK PASS. 94,592 samples, none unknown, 2
                                                         readout frames, 2,006 to 2,492 beats per lane
four-state, netlist         routed top and partitions,   XCHECK PASS. 94,592 samples, none unknown, the
                            kit cells without timing     same traffic as the RTL run, 91 s
==========================  ===========================  =================================================

The chain walk gives the same chains on the placed and routed netlists of the partition (734 and
7 x 733 flops, no inverter between flops, so each stage inverts). The routed top has chains of 1,529,
1,528, 1,529 and 1,528 flops, and each partition chain is 736 or 735 stages long at the top with the
two retiming registers. Partition 0's chains were compared on one bit fewer than those of the other
partitions, as their extra shift at the ports predicts.

The first four-state run of the routed netlists failed in the test session: in shift, the functional
outputs show scan data, which includes the unknown contents of registers without a reset. The bench
now judges only ``test_shift_clock`` in a test session and returns to functional mode through both
resets, as the integration notes ask. With the RTL, whose chains are not stitched, the first version
had passed. Entering test mode in the middle of a readout, without a reset, made the readout unit's
assertion "gap in the readout stream" fire in the RTL run, so the bench asserts the core reset before
it sets ``test_mode``.

Signed-off layout
-----------------

The scan shift and both four-state runs were repeated on the signed-off layouts of commit a1770d6
(`Tester clock from the register tree <top_tester_clock.rst>`_), whose top forwards
``test_shift_clock`` from the register tree and no longer registers the reserved beat bits.

==========================  =================================================================================
run                         result
==========================  =================================================================================
scan shift, top             SCAN PASS. 36 chains: 1,516, 1,515, 1,516 and 1,515 stages at the top (6,273 or
                            6,274 bits compared each), 735 or 736 stages on each partition chain (7,054 or
                            7,055 bits), 295,860 flop states checked, none wrong; 78 us simulated in 32
                            minutes after a 46-minute build
four-state, RTL             XCHECK PASS. 94,592 samples, none unknown, 2 readout frames
four-state, netlist         XCHECK PASS. 94,592 samples, none unknown, the same traffic as the RTL run
==========================  =================================================================================

The testbench takes its shift and capture pulses from ``test_shift_clock`` alone, so these runs also
show that the clock forwarded from the tree carries phase 0 in both test modes.

Inputs that failed on purpose
-----------------------------

Each check was run once on an input that must fail.

===========================================  ==============================================================
input                                        outcome
===========================================  ==============================================================
partition netlist with the scan inputs of    the chain walk stops: "chains of one level are not balanced:
stages 100 and 400 of chain 3 exchanged      [433, 733, 734] flops" (exit 1); the 300 flops between them
                                             form a loop outside every chain
the same netlist, simulated against the      SCAN FAIL (exit 1): chain 3 shifted 1,226 bits out wrong from
map of the good one                          7,340 ns on and 2,282 of its flop states were wrong; the other
                                             seven chains passed
placed partition DEF with the tie net of     netlist script: "net test_scan_out[0] is not the net of port
``test_scan_out[0]`` renamed back to the     test_scan_out[0]" (exit 1)
port's name
RTL copy without the reset of the dropped    XCHECK FAIL, 3,416 unknown samples of ``status_count`` from
point counter in the beat decoder            24 ns on (exit 2 from make)
===========================================  ==============================================================

Not covered
-----------

* The placed top was not simulated. Its placement was replaced by a new one while its simulation was
  being built, and the routed top was simulated instead.
* The partition alone was simulated on the placed netlist only; its routed netlist runs inside the
  top.
* The scan shift simulation ran on the first routed version of the top. The top was routed again
  while it ran, and on the new netlist only the chain walk ran: the same chain lengths, with 15 flops
  of the top's chains in a different order. The four-state run passed on both routed versions.
* Capture is checked as the load of each flop's own functional input. Whether those inputs are the
  right function of the loaded state is the equivalence check's and the testbench's matter.
* The 10 ps delay of the simulation models hides races shorter than that, and no timing was
  simulated. Hold in shift is for the shift mode's timing analysis.
* Only seed 1 was run.
