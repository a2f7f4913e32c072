Release 1.3: five faults at the ports
=====================================

Release 1.2 (9a250d2, ECO 1 on release 1.1's layouts) had five faults at its ports, each worked through
a concrete case: an ingest reset that could leave one lidar's frames one late until the next core
reset (F1), four phase-locked lidars aimed at one partition that fell to 1.62 points per cycle (F2),
status_count showing a count from before a short core reset (F3), readout_tvalid high into a core
reset (F4) and a design assertion that fired after a short core reset at the start of a readout (F5).
They are rows F1 to F5 of the design review. Release 1.3 mends them in the RTL and the top's
constraints and lays both levels out anew from the sources, which now hold ECO 1's body cut.

Causes and fixes
----------------

F1. The FIFO read sides and lane sync took the asynchronously asserted copy of the ingest reset as data
(``flushing`` and ``out_valid`` in ``rib_ingest_fifo``), and it reached lane sync's ``expected_q``,
``link_valid_q``, the link registers behind ``u_link_gate`` and the counters, none of which the ingest
reset clears. The write sides did the same with their write pointers. Each domain now makes a clocked
copy of the ingest reset, a two-flop synchronizer (``rib_sync``) behind the asynchronous one, and that
logic resets from it; the asynchronous copies close the tready ports alone (``rib_ingest``,
``tarbert_rib``). The FIFO's flush and the tready bounds after a reset follow from the longer chain
(*Tarbert-RIB interface specification*, Resets).

F2. Round robin from the input after the last winner, with head-of-line holding, kept phase-locked
inputs in step from bank to bank. Each bank now takes the point of the lowest-numbered requesting input,
and an input that has seen its bank take 15 points of others while it waited comes first
(``BANK_WAIT_LIMIT``), so at most 18 points of other inputs enter a bank queue while an input waits.
The choice of rule is below.

F3. The partition's counter output registers and the top's status register had no reset. Both are
reset now, from the partition's registered reset and the top's core reset.

F4. ``readout_tvalid`` was the output register alone, which resets on the next edge. The readout port
has its own copy of the core reset (``u_readout_rst_core_sync``), ANDed into ``readout_tvalid``, so it
falls at the assertion as the tready ports do.

F5. The readout's first-beat assertion looked back with ``$past(first_issue, 6)``, which a reset shorter
than the look-back leaves holding the abandoned readout's index. The history is now a register that the
reset clears. The shift clock generator's check, which looks back three edges, now waits three edges
after a reset.

Choosing the arbitration
------------------------

A first change kept first place for a bank's last winner for up to four grants in a row. It fixed the
phase-locked case but held banks against inputs with shorter runs, which the queue study showed as
2.033 to 2.040 points per cycle for ascending mixed with pairs aimed at one partition. The rules were
then compared on the RTL at depth 3 by replaying 17 cases through the testbench's phase_locked
procedure: same-column phase-locked lidars of one order (ascending, pairs, four-block), same-column
lidars of mixed orders with random start offsets, and lidars kept in partition 0's columns from
different local groups. Those cases were written by a scratch script beside the case generator and are
not kept, so these figures cannot be rebuilt from the repository. Release 1.2's bench has no
phase_locked run, so its column comes from its workload run on the same cases, which takes the same
procedure (no ingest gaps, readout_tready high) and measures alike.

=================================================  ============  ============  ============  ====================
replay at depth 3, 1.0 GHz                         round robin   keep four     keep two      lowest number,
                                                   (1.2)                                     bounded wait
=================================================  ============  ============  ============  ====================
same column, four-block                            1.624         3.087         3.080         3.083
same column, pairs                                 2.682         3.102         3.102         3.102
same column, ascending                             3.104         3.104         3.104         3.104
same column, mixed orders (6 draws)                2.899-2.931   2.576-2.831   2.595-2.854   2.905-2.918
partition 0's columns, one order (3)               2.963-3.104   3.098-3.104   3.098-3.104   3.098-3.104
partition 0's columns, mixed orders (5)            2.720-3.104   1.761-2.928   2.373-2.928   2.782-3.091
=================================================  ============  ============  ============  ====================

A keep of three fell to 0.831 with four-point runs. The rule by input number with a bounded wait is the
only one above 2.4 in every replay; at 0.909 ns it gives 2.515 to 2.831. The queue study, run again
under it, reaches 2.4 in every pattern at depths 3 to 8 (*Bank queue depth study*).

Tests
-----

Each fault has a test that fails on release 1.2's RTL (ad2989b, the ECO's patches taken into the
sources) and passes on release 1.3's:

=====  =============================================  =====================================================
fault  test                                           on release 1.2
=====  =============================================  =====================================================
F1     ``make reset-paths`` (own check, on the top's  fails: 1,018 endpoints beyond the allowed six, among
       netlist; in the landing check on the           them lane sync's ``expected_q``, ``link_valid_q``,
       synthesized top)                               link data, ``discarded_q``, ``inserted_q``, the link
                                                      clock gates, the FIFO read and write pointers
F2     phase_locked run: four phase-locked lidars,    ``phase_locked rate 1.616 points per core cycle is
       four-block order, at least 2.4                 below 2.4``
F3     status run: status_count 0 after short core    ``status_count (select 0) is 003f after rising
       resets at selects 0 to 7 and 12 to 15          clk_core edge 2 from the release of a short core
                                                      reset, not 0``, 17 errors
F4     readout sink in every run: readout_tvalid low  ``readout_tvalid is 1 1 ps after rst_core_n fell``
       from the assertion of rst_core_n
F5     core_reset run: core resets of 20 ps to 5 ns   ``Assertion failed in tarbert_rib_tb.dut.u_readout:
       between the first index and the first beat     first readout beat later than 6 cycles``
=====  =============================================  =====================================================

The crossing check was tried first for F1, with the ingest reset's entry narrowed to its two
synchronizers. It passed on release 1.2's synthesized top as well, since its search stops at the
synchronizers and does not follow their asynchronous clears; an entry that also named the clocked
copies' flops failed on release 1.3's, since no crossing reaches them. The entry keeps the narrowing,
which is true of both netlists, and ``make reset-paths`` walks the netlist beyond the synchronizers.
Every check of the bench's new runs was also seen to fail on release 1.2 at the 1.1 GHz grade.

The markers run now replays body_markers after the markers case and a core reset, which frees the
twelfth run for phase_locked. The geometry case of releases 1.0 and 1.1 is kept byte for byte, written
under the rules without the cut, and geometry_cut replaces it in the geometry and shift runs; the first
trial run of the new layouts failed the lock check on it (below).

Runs
----

Each run is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build
folder, under an empty environment, on 15 cores. The layout of both levels takes about 25 minutes of
each; the sign-off runs take the rest.

=============  ==========================================  =============================================
commit         outcome                                     what followed
=============  ==========================================  =============================================
3509752        both layouts; both partition sign-offs      ``tests/cases/geometry`` kept as the first
               failed the lock check on                    releases' case and geometry_cut added
               ``tests/cases/geometry``, which the cut     (8c9d625). A run of the top's timing checks
               changes; stopped                            passed (setup +49.6 ps, hold +8.6 ps)
51cbd94        both partition sign-offs: 27 checks         the global-route hook (3ae61d8); the
               passed, electrical failed at SS in every    survivors got the bank_wait check
               mode (10 pins up to 338 ps against 320 ps,  (95e5fb2)
               all on net366, an INVx1 behind the
               test_mode gate); mutants passed with
               survivors 28 and 95 on the wait bound;
               every own check that ran passed; stopped
3ae61d8        the partition laid out with the hook        the check takes only registers as sources
               passed electrical (19 of 19), slack and     (4555001); stopped to run again with the
               corners; make reset-paths failed on the     bank_wait check
               TIEHI cell named after a synchronizer flop
dc4d55d        the release run: SIGNOFF PASS at            the pending row for the grade's top setup
               rib_partition (28 checks) and               (0a0f472)
               rib_partition-1100mhz, tarbert_rib
               PASS; tarbert_rib-1100mhz
               failed slack on one endpoint (-17.9 ps);
               every own check passed but flat timing
               at the grade (-14.3 ps, the same path)
f356fc9        the release run after the top's setup ECO:  figures recorded (60604b6); ``make reports``
               SIGNOFF PASS at all four configurations;    in the same build
               every own check passed; make exited 0
=============  ==========================================  =============================================

The release run of dc4d55d, started at 01:27 and ended at 04:14, built both layouts in about 25
minutes and then signed off. Its figures went into ``runs/signoff.csv``.

=====================================  ==============  ==============  ==============  ==============
figure                                 rib_partition   -1100mhz        tarbert_rib     -1100mhz
=====================================  ==============  ==============  ==============  ==============
verdict                                PASS            PASS            PASS            FAIL
setup slack at SS                      +44.3 ps        +16.3 ps        +73.1 ps        -17.9 ps
hold slack                             +6.6 ps         +6.6 ps         +6.2 ps         +6.2 ps
cells at synthesis                     31,351          31,351          15,237          15,237
workload, points per cycle             2.998           2.731           2.998           2.731
power (estimate)                       26.16 mW        28.38 mW        116.28 mW       126.10 mW
static IR drop at the workload         0.111%          0.122%          1.572%          1.706%
=====================================  ==============  ==============  ==============  ==============

The grade's top missed setup on one endpoint, ``readout_tready`` to ``u_readout.count_q[2]``:

::

    0.4500    0.9142 ^ input external delay
    0.0141    0.9283 ^ readout_tready (in)
    ... five port buffers from the east edge (121 ps) and six cells of the count logic
    0.0001    1.2518 ^ u_readout.count_q[2]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)
    1.2869           ^ u_readout.count_q[2]$_DFF_P_/CLK
   -0.0179   slack (VIOLATED)

The input budget counts from the port registers' mean clock arrival (464.2 ps on the reference
register), and ``count_q[2]``'s clock arrives at 377.9 ps. Release 1.1's top met the path by 22.3 ps at
the grade; the new top netlist placed it otherwise. The layout's repair after the clock tree ended with
the path at -44.5 ps and 131 endpoints short, and at global route at -45.2 ps with 199, and the flow's
final report read -8.5 ps on the routed layout. The top's timing ECO (``flow/tarbert_rib/eco.tcl``)
measured setup at 1.0 GHz and repaired hold only, so nothing took it up. The miss stood in
``signoff/pending`` until the setup ECO of the routed top at the grade (`Top setup ECO at the 1.1 GHz
grade <top_setup_eco.rst>`_) closed it.

Own checks in the same run: floorplan checks of both levels (11 and 23 passed), scan shift through all
36 chains, the four-state check on RTL and netlists, make reset-paths (six allowed endpoints), shift IR
(partition 0.102%, top 0.670% at 1.25 times the shift power), shares (SLVT 17.72% and 13.62%, hold
buffers 2.08% and 1.85%), port clocks (19.1 ps from the mean at most) passed. Flat timing passed at
1.0 GHz (setup +76.7 ps, hold +6.2 ps at FF) and failed at the grade at -14.3 ps on the path above.
``signoff run --release`` and ``make reports`` were not run in this build.

Release run at f356fc9
----------------------

The routed top now goes through a setup ECO at the grade ahead of its hold ECO (`Top setup ECO at the
1.1 GHz grade <top_setup_eco.rst>`_), and the bench has three more checks: the bank wait bound in
partition 0 (bank_wait_partition0, replayed in the phase_locked run), the tready bounds after a reset
of the interface specification, and the 48-cycle first beat on the frame_end case. One ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of f356fc9, with an empty build folder and environment,
ran from 05:54 to 08:07 and exited 0. The layouts up to the routed top, the ECO's log and the top's
final DEF (sha256 0af58747fa7f) were the same as on the copy of the earlier release run's build.

=====================================  ==============  ==============  ==============  ==============
figure                                 rib_partition   -1100mhz        tarbert_rib     -1100mhz
=====================================  ==============  ==============  ==============  ==============
verdict                                PASS (28)       PASS (28)       PASS (29)       PASS (29)
setup slack at SS                      +44.3 ps        +16.3 ps        +106.9 ps       +15.9 ps
hold slack                             +6.6 ps         +6.6 ps         +7.1 ps         +7.1 ps
workload, points per cycle             2.998           2.731           2.998           2.731
phase_locked, points per cycle         3.077           2.809           3.077           2.809
mutants, all and control               30/30, 20/20    30/30, 20/20    30/30, 20/20    30/30, 20/20
power (estimate)                       26.16 mW        28.38 mW        116.28 mW       126.11 mW
static IR drop at the workload         0.111%          0.122%          1.572%          1.706%
=====================================  ==============  ==============  ==============  ==============

The partition's mutants 28 and 95, which survived the earlier run, are caught: the partition 0 flood
starves lane 2 to one beat under mutant 95 and corrupts 101 beats of the image under mutant 28. The
partition's layout and figures are those of the earlier run. Own checks: flat timing +109.9 ps at
1.0 GHz and +18.9 ps at the grade (hold +7.1 ps at FF), shares (SLVT 17.72% and 13.60%, hold buffers
2.08% and 1.90%), shift IR (top 0.670%), port clocks (25.1 ps from the mean at most), scan shift through
all 36 chains, floorplan checks (11 and 23 passed), the four-state check and make reset-paths (six
allowed endpoints) passed. ``signoff run --release`` was not run, since it compares its figures with
the record that this run wrote.

The landing check (``make ci`` through ``.ci/run``, in a fresh clone under an empty environment with
``HOME=/nonexistent``) passed 14 of 14 steps at a16d5a7 in 16 minutes; the commits after it change only
documents and the layout picture.
