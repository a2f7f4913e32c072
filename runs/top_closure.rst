Top closure at the causes
=========================

The top signed off at a1770d6 (`Tester clock from the register tree <top_tester_clock.rst>`_) with
+8.1 ps of functional setup and +0.7 ps of hold, and only after its ECO padded 61 pins that the flow
had left failing. A reading of that layout found four causes, listed as C1 to C4 in the review table
(``doc/design_review.rst``). This record gives the fix of each, the trial that came out worse, and the
figures before and after.

Causes and fixes
----------------

==========================================  ===========================================================
cause                                       fix
==========================================  ===========================================================
C1: in shift and capture ``clk_core`` and   The tree step reads the two trees' mean register arrival in
``clk_ingest`` both carry phase 0, but      shift at the slow corner and delays the ingest tree at its
the ingest tree came about 100 ps early,    root, one BUFx12f at a time, until they meet (6 buffers:
so scan links and synchronizer first        core 763.9 ps, ingest 651.8 ps before and 772.1 ps after).
stages into ``clk_core`` registers missed   Each chain is ordered tree by tree, and a DLLx1 lockup
hold by up to 112 ps (54 endpoints)         latch on the clock of the flop before it stands at each
                                            change of tree (5 latches in the 4 chains)
C2: the flow repaired hold against the      The repair after the tree and at global route times func,
functional SDC alone                        shift and capture at the slow and fast corners at once
                                            (``flow/tarbert_rib/modes.tcl``)
C3: ``test_shift_clock`` left through       The port is driven by the smallest of BUFx4f, BUFx6f and
``HB1xp67``, which repair had shrunk from   BUFx12f that meets the register pins' 60 ps slew (BUFx4f),
a BUFx6f, 116 ps behind the registers       held from repair with its gate and feed, and the gate is fed
                                            from the core tree net that brings the port nearest the
                                            registers' mean arrival (772.3 ps against 763.9 ps in shift)
C4: ``readout_tready`` reached the          RTL (6a987b6): every arriving beat is written into the ring
enables of the readout ring's clock gates   entry at the write pointer, and the output register's gate
                                            opens on any beat on offer, with the ready selecting at its
                                            data input; the port's behaviour is unchanged
==========================================  ===========================================================

Trial not adopted
-----------------

The first version of the C4 fix took the ready off the ring's gates only and left it on the output
register's gate. After the tree the worst path then ran to that gate::

  u_readout.u_out_gate.u_icg/ENA   required 1112.2   arrival 1191.3   slack -79.1 (VIOLATED)

``readout_tready`` arrives 450 ps after the registers' mean clock (465.3 ps), crosses 170 um of wire
from the east edge through four buffers (112 ps), and meets the gate's clock at 214.3 ps, since the
gate drives 257 registers and the tree puts it beside its root. Repair took the path from -138 ps to
-84 ps and no further. The ready now reaches only data inputs, which are clocked at the registers'
arrival.

Results
-------

The top was rebuilt from synthesis with the routed partition's views on 8 threads (RTL 6a987b6,
flow c5470d8); synthesis to the routed ECO took about 10 minutes. The routed top before its ECO, as the
ECO's own measurement reads it (one session for each mode and corner, sign-off's extraction):

=======  ==========================  ==========================
mode     worst hold SS / TT / FF     hold misses
=======  ==========================  ==========================
shift    +20.4 / +11.9 / +7.0 ps     0
capture  +20.4 / +11.9 / +7.0 ps     0
=======  ==========================  ==========================

The ECO (``make eco-top``) then reported::

  [INFO FLW-0900] 41 scan input hold cells to remove
  [INFO FLW-0903] 0 pins to pad, 0 left
  [INFO FLW-0909] 41 cells removed, 0 added, 30 nets rerouted

Sign-off on the layout after the ECO (``--only slack,clocks,electrical,structure``)::

  PASS  structure    7 of 7 items passed, 20 s
  PASS  electrical   19 of 19 items passed, 111 s
  PASS  slack        63 of 63 items passed, 112 s
  PASS  clocks       18 of 18 items passed, 491 s
  figures: period_ns=1 setup_slack_ns=0.071551 hold_slack_ns=0.006859

==================================  ====================  ====================
figure                              a1770d6               this layout
==================================  ====================  ====================
func setup, SS                      +8.1 ps               +71.6 ps
hold, worst mode and corner         +0.7 ps (shift, SS)   +6.9 ps (FF)
shift and capture hold, SS          +0.7 ps               +20.1 ps
test-mode hold misses before ECO    54 and 4 outputs      0
pins padded by the ECO              61                    0
hold cells in the final top         844                   1,325
lockup latches                      0                     5
==================================  ====================  ====================

The hold cells grew because repair now keeps 5 ps of hold in all six mode and corner pairs (422 cells
after the tree, 921 at global route); they stay near 2% of the top's cell area, against the 8% limit.
The worst functional setup path still starts at ``readout_tready``, but now ends at the output
register's data inputs (``u_readout.out_data_q[106]`` D, +71.6 ps), and the worst hold is a scan link
between two of those registers at FF (+6.9 ps).

The whole sign-off of this top (6 threads, 41 minutes) then passed 28 checks, DRC, LVS, IR drop,
crossings and the RTL comparison with the lockup latches among them, and failed two::

  FAIL  levels       0 of 1 items passed, 0 s
        fail rib_partition: build/signoff/rib_partition/report.json says PASS, but changed since: rtl/rib_readout.sv
  FAIL  record       13 of 17 items passed, 0 s
        fail setup_slack_ns: 0.071551, recorded as 0.008103 (within 0.02)
        fail synth_cells: 15564, recorded as 15071 (within 301)

The partition's sign-off report was older than the readout change, and the figures differ from the
recorded ones of a1770d6. Neither is a fault of the layout: both close in one ``make signoff`` from a
clean checkout, with ``--record``, which is the signed-off run (`Clean sign-off <clean_signoff.rst>`_).
The top's synthesized count rose from 15,071 to 15,564 cells, about half of it the output register's 257
data-input multiplexers.

The project's own checks on this layout (``make measure measure-views scan-partition scan-top
xcheck-rtl xcheck-netlist floorplan-check-partition floorplan-check-top``) all passed: flat timing
+23.0 ps setup (inside a partition) and +6.9 ps hold, hold cells 2.2% of the top's cell area (1.8%
in func), scan shift through all 36 chains with the 5 latches, and both four-state runs.
