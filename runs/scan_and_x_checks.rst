Scan shift and four-state checks
================================

Two of the project's own checks cover what sign-off leaves to the design team: a gate-level scan
shift simulation through every chain of the stitched netlists, and a short four-state simulation of
the top in which no control output may be unknown once reset has ended.

Scan shift simulation
---------------------

The placed layouts are read as DEF and written as flat Verilog netlists with OpenROAD
(``scripts/scan_shift/netlist.tcl``). ``scripts/scan_shift/chains.py`` then walks every chain back
from its ``test_scan_out`` bit through buffers, inverters, lockup latches, scan flops, the top's scan
retiming registers and the partition's ports to the ``test_scan_in`` bit of the same index. It fails
on a chain that ends elsewhere, a flop in two chains, a scan flop in no chain, a cell in the path that
is not a buffer, inverter, flop or lockup latch, a chain that leaves its level or block, and chains of
one level that differ by more than one flop. It writes the chain map (order, inversion in front of
each stage, the clock gates of each flop), which is the reference for test patterns, and the scan
report described below.

The testbenches (``partition_scan_tb``, ``top_scan_tb``) run the netlist in Verilator with the
function of the kit's cell models and the project's macro models, from a random start state. They
keep the state that a tester expects in every stage and compare every bit that leaves every chain
with it. Before and after each capture edge they compare every flop of every chain with that state
as well, so the order and the inversions of the map are checked, not only the chain lengths. A
capture loads the functional input of each flop whose clock gate is open, as sampled just before the
edge, and the unload that follows compares those bits at the scan outputs.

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

Lockup latches
~~~~~~~~~~~~~~

The top's chains are stitched so that each passes between the ``clk_ingest`` and ``clk_core`` trees
at most twice, with a lockup latch at each crossing. The latch is the kit's ``DLLx1_ASAP7_75t_R``,
transparent while its clock is low, named ``scan_lockup_<chain>_<n>``. Its D input takes the QN of
the last flop before the crossing, its clock is that flop's clock net, and its Q drives the SI of the
next flop, with buffers allowed on both sides. The latch holds the old bit while the launching tree's
clock is high, so a flop on the other tree that is clocked later still takes it.

The walk treats the latch as a non-inverting element that is not a stage, so a chain shifts exactly
as many cycles as it has flops, and the testbenches need no change. A flop's clock tree is the cell
or port at which its clock trace ends (``u_ingest_clock_mux.u_mux/Y`` or ``u_core_clock_mux.u_mux/Y``
at the top). Between two top-level flops on different trees the walk requires exactly one latch, whose
clock traces to the same tree and polarity as the flop in front of it. It fails on a latch between
flops of one tree, next to a partition's flop or at a chain end, and on a chain that changes tree
more than twice. Latches of the other polarity (``DHLx*``) are not accepted in a chain.

Scan report
~~~~~~~~~~~

Each chain walk writes ``scan_report.txt`` beside its map (``build/scan_sim/final/top/scan_report.txt``
for the hand-off, ``build/scan_sim/final/partition/scan_report.txt`` for the partition alone). It lists
every chain with its block, flop count, shift length in cycles, shift phase, first and last scan flop
and number of lockup latches, then every latch with the count of flops in front of it and the trees
it joins. A partition chain at the top is two shifts longer than its flop count because of the
retiming registers, and runs on the phase of its partition. The walk deletes the old report before it
starts and writes a new one only when every chain has been traced and checked.

Zero-delay hazard
~~~~~~~~~~~~~~~~~

In the first run of the partition, 28,089 checks failed, from the first compared bit of six of the
eight chains on, while chain 7, with two of its 733 flops behind clock gates, passed. A flop behind a
clock gate gets its clock one evaluation after the flops on the ungated clock, and with the kit's
flops switching in zero time it took the new value of the flop before it, so the chain shifted
through. The simulation copies of the kit's models were then given 10 ps of delay on every flop and
latch output.

The copies (``build/scan_sim/cells.v``) are now written by ``scripts/scan_shift/cell_models.py``,
which keeps each cell's function, drops its timing part and replaces the kit's sequential primitives
with clocked processes. A flop takes its input at the edge and shows the new value only after every
flop on that edge has sampled, however many evaluations its clock takes through gates and buffers, so
no delay is needed. The copies also carry the LVT and SLVT names, for which the kit has no models of
its own. The four-state check reads the former copies instead (``build/scan_sim/kit_cells.v``), with
the kit's primitives and the 10 ps delay, because those primitives give an unknown output for an
unknown clock or enable and the clocked processes do not. On them it passed again on the routed
netlists at commit f5ad009: XCHECK PASS, 94,592 samples, none unknown.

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

Lockup latches and run time
---------------------------

The runs below are of commit b0baee6 with seed 1. ``make scan-lockup SCAN_STAGE=final`` simulates a
copy of the signed-off routed top (``scripts/scan_shift/lockup_cases.py``, case ``good``) in which
each top chain keeps its flops in order but grouped by clock tree, with a lockup latch at each change
of tree, beside the four signed-off partitions. Chains 0 and 2 start and end on ``clk_core`` and hold
their ``clk_ingest`` flops in the middle (two latches each), chain 1 goes from ``clk_ingest`` to
``clk_core`` (one latch), and chain 3 has ``clk_core`` flops only. Latch ``scan_lockup_0_0`` has a
buffer on each side and ``scan_lockup_2_1`` an inverter in front, so that the map gives the stage
after it no inversion of its own.

==========================  =================================================================================
run                         result
==========================  =================================================================================
chain walk, signed-off top  stops (exit 1): "chain 0 goes from clock tree u_core_clock_mux.u_mux/Y to
                            u_ingest_clock_mux.u_mux/Y between u_ingest_fifo1.read_pointer_q[6]$_DFF_P_ and
                            u_ingest1.write_pointer_gray_q[1]$_DFF_P_ without a lockup latch". Its top chains
                            change tree 30, 5, 10 and 0 times with no latch, so ``make scan-top
                            SCAN_STAGE=final`` fails until the top is stitched again
scan shift, top with        SCAN PASS. 5 lockup latches (2, 1, 2 and 0 on the top chains), 36 chains of
lockup latches              the same 1,516, 1,515, 1,516 and 1,515 stages at the top and 735 or 736 on each
                            partition chain, 6,273 or 6,274 bits compared on each top chain and 7,054 or
                            7,055 on each partition chain, 295,860 flop states checked, none wrong
scan shift, partition       SCAN PASS on the routed partition: 8 chains of 734 and 7 x 733 stages, 3,020 or
                            3,021 bits compared per chain, 52,785 flop states checked, none wrong
scan shift, signed-off top  SCAN PASS with the new models, for comparison only, with the latch rule left out
                            of the walk: the bits compared on every chain and the 295,860 flop states
                            checked are the same as in the signed-off run with the old models; build 401 s,
                            simulation 19.2 s
==========================  =================================================================================

The testbench passed with a chain map in which the latches are neither stages nor inverters, so
every latch passed its bit within the shift cycle and without inverting it.
The simulation has no clock skew, so it shows that a chain with latches shifts, not that the latches
are needed. That a latch stands at every crossing is the chain walk's check.

Run time
~~~~~~~~

On the signed-off layout the top's check took 85.6 minutes, 46.5 of them to build the simulation and
32.4 to run it. The simulator spent 600 s converting the design and 2,124 s compiling 719 MB of C++
on two jobs, then 1,943 s simulating 78 us. A profile of the first 90 s of that simulation put 75%
of the time in the active region, in the triggers and processes of the kit's primitives and of the
10 ps output delays, one set for each flop, and under 8% in the flops' clocked logic. The
partition's build was 715 s of its 12 minutes.

The models of ``cell_models.py`` leave the cells' gates as they are and turn their flops and latches
into ordinary clocked processes without delays, so the simulator no longer schedules a process and a
delayed update for every flop. The figures below are on two jobs (``SCAN_THREADS = 2``) and include
the netlist and chain walk.

========================  ==========================  ==============================  ========================
level                     step                        before (kit primitives, 10 ps)  after
========================  ==========================  ==============================  ========================
top                       conversion                  600 s                           216 s
top                       C++ compile                 2,124 s (719 MB)                160 s (180 MB)
top                       simulation of 78 us         1,943 s                         18.0 s
top                       whole check                 85.6 min                        7.3 min
partition                 build                       715 s (placed netlist)          128 s (routed netlist)
partition                 simulation of 38 us         13.1 s                          0.3 s
partition                 whole check                 12.2 min                        2.2 min
========================  ==========================  ==============================  ========================

The top's "before" is the signed-off netlist and its "after" the copy with lockup latches at
b0baee6, which has the same cells and eight more (five latches, two buffers and an inverter). Its
7.3 minutes include the four walks of ``make scan-lockup-faults``, run in the same call. The
partition's "after" is of b6b33e0, whose partition check is the same. At b6b33e0 the top's check
took 6.6 minutes on two jobs and 5.7 on four. On the signed-off netlist itself, with the latch rule
left out of the walk by hand, the build took 401 s and the simulation 19.2 s. The stimulus and the
checks of the testbenches are unchanged: every chain is loaded, captured and unloaded end to end
with random bits at each of the four scan enable offsets, and every flop is compared around each
capture.

To show that the new models still find chain faults, three partition netlists with a fault in one
chain were simulated against the map of the good netlist: the routed netlist with a scan input tied
low, the routed netlist with an inverter added to a link, and the placed netlist with two stages
exchanged that had been run with the old models. Each failed (table below), and the exchange with
the same counts of wrong bits as before.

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
top with lockup latches, the latch of chain  the chain walk stops: "chain 1 goes from clock tree
1 left out (``missing``)                     u_ingest_clock_mux.u_mux/Y to u_core_clock_mux.u_mux/Y between
                                             u_ingest0.in_word_q[10]$_DFF_P_ and
                                             u_crossbar...entry_q[8]$_DFF_P_ without a lockup latch"
the same, with the scan input behind the     the chain walk stops: "chain 2: chain net scan_cut in
first latch of chain 2 on an undriven net    tarbert_rib has no driver"; no scan report is written
(``cut``)
the same, with a latch between the first     the chain walk stops: "chain 0 has lockup latch
two flops of chain 0, both on ``clk_core``   scan_lockup_0_0 between u_status.select_q[3]$_DFF_P_ and
(``extra``)                                  u_ingest_fifo1.entry2_q[6]$_DFF_P_, which do not change clock
                                             tree"
the same, with the first latch of chain 2    the chain walk stops: "lockup latch scan_lockup_2_0 of chain 2
clocked from the flop after it               is clocked from u_ingest_clock_mux.u_mux/Y, not like
(``clock``)                                  u_crossbar...entry_q[0]$_DFF_P_ on u_core_clock_mux.u_mux/Y"
``make scan-lockup-faults`` given the good   "good: the chain walk did not stop" (exit 2 from make), after
copy as a fault                              the ``missing`` copy had been stopped as before
routed partition, scan input of chain 6      SCAN FAIL (exit 1) with the new models: 1,471 bits shifted out
stage 200 tied to 0                          wrong from 7,340 ns on and 2,349 flop states wrong
routed partition, an inverter added in       SCAN FAIL (exit 1) with the new models: 1,857 bits shifted out
front of the scan input of chain 5 stage     wrong and 2,733 flop states wrong
300
placed partition with stages 100 and 400     SCAN FAIL (exit 1) with the new models: 1,226 bits shifted out
of chain 3 exchanged, against the good map   wrong and 2,282 flop states wrong, as with the old models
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
* The simulation models have no delay, and no timing was simulated. Hold in shift, also across the
  lockup latches, is for the shift mode's timing analysis.
* The lockup latches were simulated in a copy of the routed top made for the purpose. The top as it
  will be stitched with latches has not been walked or simulated, and the signed-off top now fails the
  chain walk.
* The stuck and inverted bits were simulated on the partition alone, with the new models only.
* Only seed 1 was run.
