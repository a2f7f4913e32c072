ECO 1: the vehicle-body cut
===========================

Cause
-----

The specification changes from release 1.2: a point whose transformed coordinates lie in the vehicle's
body footprint, -250 <= x <= 250 cm and -100 <= y <= 100 cm in the vehicle frame (whatever z), is
dropped. The lidars see the vehicle's own body, and those returns must not reach the image. A sphere
around the origin would miss body points inside the rows (a bumper edge at (240, 60, 40) cm has a range
of 250.6 cm and lands in row 61), so the cut is by footprint. A body point leaves no item and is
counted once in its lane's dropped-point counter (status select 0 to 3), as a saturated point is; a
marker is never cut or counted. Releases 1.0 and 1.1 lack the rule, which the specifications now state
(``doc/interface.rst``, Point arithmetic and Status counters; ``doc/plan.rst``, Release 1.2), and the
review is rows E1 to E11 of ``doc/design_review.rst``.

The patch
---------

Release 1.1's RTL, testbench, cases, model and generator are unchanged. ``make eco1-source`` copies
them to ``build/eco1/source`` and applies ``eco/*.patch`` (``eco/README.rst``):

* ``eco/rib_transform.patch``: in ``rib_transform`` stage 4, ``inside_body`` compares the rounded
  19-bit row sums ``value_q[0]`` (x) and ``value_q[1]`` (y) with +-250 and +-100, bounds included, and
  ORs into the drop flag with the saturation check, masked by the marker flag:
  ``drop_q <= {drop_q[2] | ((saturated | inside_body) & ~marker_q[2]), ...}``. No port, register,
  stage, clock, mode or budget changes.
* ``eco/rib_model.patch``: the reference model drops a point after the saturation check when its vehicle
  x and y are in the footprint, bit for bit as stage 4 (the model's unsaturated V is the RTL's 19-bit
  row sum, and a saturated point is dropped either way). ``BODY_CUT = False`` gives release 1.1's
  rules. The self-test has 11 checks, 11 passing; the new ``check_body_cut`` covers every side and
  corner at its bound and one centimetre outside, the bumper, the translation, rounding half up at the
  bounds, one count for points with two or three reasons, and a marker after body points.
* ``eco/gen_cases.patch``: the copy's generator writes the cases of release 1.2 (below).

The design files ``designs/rib_partition-eco1.json``, ``rib_partition-eco1-1100mhz.json``,
``tarbert_rib-eco1.json`` and ``tarbert_rib-eco1-1100mhz.json`` are the release's with every ``rtl/``
path and the model in ``build/eco1/source``, the bench's data in its cases,
``+cases=build/eco1/source/tests/cases`` on every run, and two more runs, ``+test=geometry +case=body``
and ``+test=markers +case=body_markers``: twelve, the most a bench may have. ``tb/`` is the locked
bench, unpatched.

Cases
-----

Every released case was generated again under the patched model and compared with its images and
counters under release 1.1's rules (``BODY_CUT = False``), and every point was placed in the vehicle
frame under the transform active at it. Only geometry changes. The copy's output equals
``tests/cases`` byte for byte for every released case but geometry (``diff -r``), and the landing check
repeats that comparison. The copy's generator checks that no workload point lies in the footprint (E2)
and that every point of another released case that lies in it is dropped for a second reason (E5).

==================  ============  ==============================  ==================================================
case                points in     without the cut / with it       outcome in the copy
                    the
                    footprint
==================  ============  ==============================  ==================================================
workload            0             same images, counters 0 0 0 0   unchanged, byte for byte (E2)
geometry            1             counters 2 0 4 6 / 2 1 4 6,     replaced: the 100 cm point (lane 1, entry 135,
                                  readout frame 1 loses a cell    sensor (40, 92, -219), vehicle (94, 8, -33))
                                                                  becomes 110 cm side-on; counters 2 0 4 6 as
                                                                  released (E5)
ties                0             same                            unchanged, byte for byte
config              0             same                            unchanged, byte for byte
readout             0             same                            unchanged, byte for byte
markers             0             same                            unchanged, byte for byte
ingest_reset        0             same                            unchanged, byte for byte
ingest_reset_seek   0             same                            unchanged, byte for byte
core_reset          0             same                            unchanged, byte for byte
status              2             same: counters 63 127 191 255   unchanged, byte for byte: lane 2's (100, 0, 3000)
                                  both                            and (100, 0, -3000) land at (-94, -34, 3150) and
                                                                  (-94, -34, -2850), in the footprint and outside
                                                                  the rows, and count once (E6)
==================  ============  ==============================  ==================================================

The new cases are in the copy's ``tests/cases/README.rst`` and in ``eco/README.rst``:

* body (E1, E3, E5, E6): 500, 477, 462 and 468 entries, 470, 447, 422 and 428 point beats, four readout
  frames, dropped counters 158, 135, 110 and 116. Frame 1 holds 62 or 63 points a lane near the
  footprint, 22 or 23 of them dropped by the cut, each in a cell of its own under release 1.1's rules,
  and five points with two or three reasons.
* body_markers (E3): 160, 150, 160 and 160 entries, 126, 116, 126 and 126 point beats, eight readout
  frames (frame 3 markers only), dropped counters 14, 20, 14 and 14.

``python3 tests/gen_cases.py --check`` passes in the copy on its own output (``cases: 1 passed, 0
failed``).

Runs on the patched RTL
-----------------------

From a checkout after ``make eco1-source``, ``signoff run signoff/NAME.toml [-D grade=-1100mhz]
-j 4 --only ... --out build/signoff_func/...`` with main's configurations (55bf74e):

==========================  ================  ==================  ==========  ============================================
configuration               checks            result              check time  figures
==========================  ================  ==================  ==========  ============================================
tarbert_rib-eco1            lock, design,     PASS, PASS (14 of   bench 21 s  12 runs (at most 12), all BENCH PASS;
                            bench             14), PASS (17 of                points_per_cycle 2.664; clk_core,
                                              17)                             clk_ingest, clk_test 1.0, 1.333, 2.5 ns
tarbert_rib-eco1-1100mhz    lock, design,     PASS, PASS, PASS    bench 21 s  12 runs, all BENCH PASS; 2.664; clk_core
                            bench             (17 of 17)                      0.909 ns
rib_partition-eco1          lock, design,     PASS, PASS, PASS    bench 21 s  12 runs, all BENCH PASS; 2.664
                            bench             (15 of 15)
rib_partition-eco1-1100mhz  lock, design,     PASS, PASS, PASS    bench 20 s  12 runs, all BENCH PASS; 2.664; clk 0.909 ns
                            bench             (15 of 15)
tarbert_rib-eco1            mutants,          PASS, PASS          mutants     mutants 30 of 30 (100%, bar 85%), control 20
                            coverage                              368 s,      of 20 (100%, bar 70%; 2 others proved
                                                                  coverage    equivalent, 1 set aside); lines 99.697% (657
                                                                  44 s        of 659), branches 98.893% (268 of 271)
tarbert_rib-eco1-1100mhz    mutants,          PASS, PASS          mutants     the same draw and the same figures
                            coverage                              368 s,
                                                                  coverage
                                                                  45 s
==========================  ================  ==================  ==========  ============================================

No mutant of either draw fell on the new lines of ``rib_transform``; the cut is covered by the cases
above and by the scratch variants under E3 below. The uncovered lines and branches are
release 1.1's (``rib_lane_sync.sv`` 127 and 128, ``rib_beat_decode.sv`` 224 and 225).

The patched RTL on release 1.1's own cases, as a reference for E5: ``+test=geometry +cases=tests/cases``
fails with ``readout frame 1 beat 640 (row 20): column 6 expected 1:1:25 got
1:0:8191``, ``readout frame 1: 1 of 2048 beats differ``, ``status counter 1 reads 1, expected 0``, and
``+test=shift`` prints the same lines, which is why the copy's geometry is replaced.

Runs on release 1.1's RTL
-------------------------

ECO 1's cases on release 1.1's RTL, from a scratch copy of ``designs/tarbert_rib-eco1.json`` whose RTL
and model are ``rtl/`` and ``model/`` and a scratch configuration in ``build/`` that includes the locked
limits, the grade's file and ``signoff/common/tarbert_rib.toml`` (``--only lock,design,bench``, not
committed): lock and design pass, bench fails 2 of 17 items. The ten release runs on the copy's cases
pass, the replaced geometry and its replay in shift included. The two new runs fail:

======================================  ============  ==============================================================
run (plusargs)                          result        failing lines the bench printed
======================================  ============  ==============================================================
the ten release runs, on the copy's     BENCH PASS    none; points_per_cycle 2.664
cases (geometry replaced)
``+test=geometry +case=body``           BENCH FAIL:   12 cell lines, e.g. ``readout frame 0 beat 251 (row 7): column
                                        19 errors     440 expected 0:0:8191 got 0:3:36``; ``readout frame 0: 83 of
                                                      2048 beats differ``, ``readout frame 1: 348 of 2048``,
                                                      ``readout frame 2: 4 of 2048``; ``status counter 0 reads 6,
                                                      expected 158``, ``1 reads 6, expected 135``, ``2 reads 6,
                                                      expected 110``, ``3 reads 6, expected 116``
``+test=markers +case=body_markers``    BENCH FAIL:   28 cell lines, e.g. ``readout frame 0 beat 412 (row 12):
                                        39 errors     column 459 expected 0:0:8191 got 0:1:27``; readout frames 0,
                                                      1, 3, 4, 5, 6 and 7 with 8, 8, 4, 4, 10, 4 and 4 of 2048 beats
                                                      differing (frame 2, markers only, equal); ``status counter 0
                                                      reads 5, expected 14``, ``1 reads 5, expected 20``, ``2 reads
                                                      5, expected 14``, ``3 reads 5, expected 14``
======================================  ============  ==============================================================

Both failures are the cut missing: every cell that the bench printed is empty in the expected image and
holds a near point of the lane on release 1.1's RTL (``got 0:3:36``, range 144 cm), and release 1.1
counts only the points it drops for other reasons (6 a lane in body: the five with two reasons and one of frame 3;
5 a lane in body_markers). The patched model under release 1.1's rules gives the same counters and the
same numbers of differing beats in every frame.

Markers after body points (E3)
------------------------------

A marker loads no row sums, so stage 4 compares, for a marker, the coordinates of the last point that
loaded them; body ends frames 1 to 3 and body_markers every frame of every lane on a body point, alone
or before a dropped point. A marker that were cut would leave its lane's inputs at the partitions unheld, so
its frame would not close: the bench's frame-end checks fail (the watchdog, with the readouts started
and finished, and the count of readouts since the core reset and of frames compared when the run gets
that far), and where a later marker of the lane passes, the images fail too, since two frames of that
lane merge into one. A marker
that were counted would leave the images and frame ends as they are, and the status counters 0 to 3
read one more for each such marker. A marker never changes the images by itself, so only the counters
show a counted marker.

This was run on four scratch variants of the patched RTL (Verilator as ``tb/README.rst`` builds it,
with the copy's cases):

==============================  ==============================================  ==============================================
RTL (scratch)                   body (``+test=geometry +case=body``)            body_markers (``+test=markers
                                                                                +case=body_markers``)
==============================  ==============================================  ==============================================
A: the body term not masked in  BENCH PASS                                      BENCH PASS
the transform ((saturated &
~marker) | inside_body)
B: A, and quantize drops a      1 error: 'watchdog: no end by 12000 ns; lanes   11 errors: readout frames 0 and 1 differ (80
marker that carries the flag    at entries 500 477 462 468, tready 1111,        and 96 of 2048 beats, e.g. 'column 160
(cut and counted)               readouts 0 started 0 finished'                  expected 0:0:8191 got 0:0:441'), 'watchdog: no
                                                                                end by 18000 ns ... readouts 2 started 2
                                                                                finished'
C: A, and quantize counts a     4 errors: 'status counter 0 reads 162,          4 errors: 'status counter 0 reads 20, expected
marker that carries the flag    expected 158', '1 reads 137, expected 135', '2  14', '1 reads 26, expected 20', '2 reads 19,
but passes it (counted)         reads 112, expected 110', '3 reads 120,         expected 14', '3 reads 19, expected 14'
                                expected 116'
D: A, and quantize drops such   1 error: the watchdog line of B                 11 errors: the image and watchdog lines of B
a marker without counting it
(cut)
==============================  ==============================================  ==============================================

Variant A passes because the quantizer, too, masks every drop reason with the marker flag
(``final_drop = ~marker_q & (drop_q | too_far)``). The mask in stage 4 is one of two guards: no output
shows it alone, and a mutant of it would change no output. It stays, as the RTL patch's own statement of
the rule; without it a marker after a body point would carry a set drop flag through both CORDICs to the
quantizer, whose mask would then be the only guard.

The unit bench ``rib_transform_tb`` (``make eco1-unit-transform``, ``tb/README.rst``) checks the mask
at the transform's own ports. It passes on the patched copy (3,645 items, 548 points dropped in the
footprint, 112 markers after body points) and fails on a scratch copy of variant A (``item 45 (marker
after body): marker left with out_drop 1, expected 0``), on a copy with both terms unmasked, and on
release 1.1's transform, which keeps points on the footprint's edges (``point (250, 0, 40) gives
out_drop 0, expected 1``).

Landing check
-------------

``make ci THREADS=4`` in this worktree at 0b472e5, with an empty layout build (14 steps, two at a time):
``14 passed, 0 failed`` in 587 s. The ECO's steps: eco1_function 69 s (the copy, the comparison with
``tests/cases``, both levels at 1.0 GHz), eco1_grade_function 42 s. The function lane took 586 s
(model 20, top_function 371, partition_function 30, grade_function 54, eco1 69 and 42) and the layout
lane 479 s (partition_place 38, floorplan 0, equivalence 22, partition_early 136, grade_partition_early
135, top_synthesis 9, top_early 72, grade_top_early 67), so at four threads the function lane is the
longer and the ECO's steps add their 111 s to the check. At the project's six threads top_function's
mutants run faster; that time was not measured here.

Layout
------

The patched partition was synthesized with the release's script, settings and thread count
(``make eco1-synth-partition``): 31,276 cells against release 1.1's 30,943. Its netlist is only
sign-off's reference for equivalence (``files.synth``). The layout is release 1.1's routed database,
changed by one scripted stage, ``make eco1-partition`` (``flow/rib_partition/eco.tcl``):

#. The new cone of the changed register is read from the resynthesized netlist: the data input of the
   transform's stage 4 drop flag (``u_lane.u_transform.drop_q[3]``, found by its RTL name) traced back
   to register outputs, 35 gates reading 44 register outputs (``build/eco1/rib_partition/cone.txt``).
#. In the routed database the flag's data input is taken off its net, and every gate that then drives
   nothing is removed, back to the registers: 7 gates (two AO33, one OA332, one XOR2 and three
   inverters). The other gates of the old cone also feed other logic and stay.
#. The 35 gates are created under new names (``eco1_0`` to ``eco1_34``) on 35 new nets and on the
   registers' output nets. They start at the mean place of the registers they join, (129.25, 98.94) um,
   between the transform's row-sum registers. The 280 fill and decap cells within 4 um of it are taken
   out, every other cell is locked, and the new gates alone are legalized.
#. The 93 nets whose pins changed lose their wires and are routed again, incrementally in global
   routing and then in detailed routing (no violation, no antenna violation). 253 fill cells close the
   gaps, and the flow's final report, GDS and the three views (one corner a session) follow.

``runs/rib_partition_eco1_cells.png`` shows the new gates in a window of the routed partition.

Sign-off's frozen check of ``rib_partition-eco1`` against release 1.1's routed DEF:

=====================  =======  ===============================================================
figure                 value    note
=====================  =======  ===============================================================
cells_added            35       goal at most 80
cells_removed          7        the swept gates, listed under ``except`` with their reason
cells_resized          0
cells_moved            0        goal 0
nets_rerouted          93
ports, pins, pin       kept
order, outline, clock
tree, placement
=====================  =======  ===============================================================

Review row E9 expected the removed fill cells to count as removed start cells. The frozen check does not
count fill cells: a first configuration that listed ``FILLER_*`` under ``except`` failed its ``listed``
item (``1 frozen.except names that match no change: FILLER_*``), so only the seven gates are listed.

The worst paths through the new gates (``make eco1-partition-paths``, the ECO's routed partition with its
extracted parasitics, one corner a session) have 229 ps of setup slack at 1.0 GHz and 138 ps at
1.1 GHz (SS), from ``value_q[0][3]`` through ten gates to the flag, and 95 ps of hold (FF).

Views and the top
~~~~~~~~~~~~~~~~~

The patched partition's LEF equals release 1.1's byte for byte (``make eco1-compare-lef``). Its timing
views keep every pin and arc of release 1.1's (``make eco1-compare-views``, ``scripts/compare_views.py``):

=======  ==================  ============================  ===========================================
corner   pins and arcs       tables that differ            largest difference
=======  ==================  ============================  ===========================================
slow     348 and 668, same   1,659 of 1,904                1.06 ps, ``test_scan_en`` setup to ``clk``
typical  the same            1,651 of 1,904                0.83 ps
fast     the same            1,640 of 1,904                0.80 ps
=======  ==================  ============================  ===========================================

The final report extracts the whole partition again, and the differences stay within about a
picosecond at every port. No top timing needed a change.

The top keeps release 1.1's database: ``build/eco1/tarbert_rib/6_final.def`` is the release's DEF (sha256
b9dd75d61bd9), and its GDS is merged again with the patched partition's GDS (``make eco1-top``). The
top's netlist for sign-off's equivalence was synthesized from the patched copy against the new views:
15,635 cells against 15,127 from the release's views, since the top's synthesis answers views that
differ by about a picosecond with other choices. The layout keeps the release's netlist, which sign-off's
equivalence and rtl checks prove equal to the patched sources.

The plan first gave ``tarbert_rib-eco1`` a [frozen] table against release 1.1's top DEF. The ECO leaves
that DEF as released, byte for byte, so the table compared the layout with itself, and sign-off refused
it in the clean builds of a0f8efa and a76107b (``frozen.start is the final layout itself``); the top's
release runs then failed on that check and its four goals alone. The refusal is right (review row E8):
the top has no ECO of its own, and its configurations carry no [frozen] table and no goals read from one
from 63846a2. What changes at the top is the partition's GDS and views, which the LEF and view
comparisons above and the top's sign-off on the new views cover. ``make eco1-compare-top-def`` confirms
in the build that the top's DEF is the released one, and fails on a changed or missing one (seen once
on a copy with one row shortened).

Release run at 9a250d2
~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 9a250d2 (the code of c1621f9, with
``FLOW_HOME`` exported), with an empty build folder and an empty home folder under ``env -i``, ran in
246 minutes on 15 cores (09:12 to 13:18, beside the release runs below and a unit bench) and exited with
status 0. It gave SIGNOFF PASS at all eight configurations, with the verdict lines and every figure of
the run of 137e09f below, and left ``runs/signoff.csv`` unchanged. Both releases' own checks passed,
nine of nine each (``9 passed, 0 failed`` for release 1.2). Shift IR at 1.25 times the power: partition
0.100% (VDD) and 0.106% (VSS), top 0.669% and 0.589%. Flat timing: setup +120.53 ps at 1.0 GHz and
+29.53 ps at 1.1 GHz, hold +7.38 ps (fast). The comparisons in the same recipe: the LEF equal, every pin
and arc of the views kept (largest table difference 1.06 ps, slow), the two top DEFs equal (sha256
b9dd75d61bd9).

``make release-eco1`` in the same build, the partitions from 10:53 and the tops after them, ended at
13:59::

  SIGNOFF PASS rib_partition-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rib_partition-eco1-1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tarbert_rib-eco1-1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tarbert_rib-eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2's hand-off set was built in the run, its manifests naming 9a250d2, and ``make eco1-reports``
then wrote its hold and IR reports with sign-off and own-check commit 9a250d2: partition and top
together drop 1.671% (VDD) and 1.477% (VSS) at 1.0 GHz and 1.832% and 1.619% at 1.1 GHz in func, against
2.4%, and 0.770% and 0.695% in shift, against 3%, each at 1.25 times the power. Power and IR rest on the
typical-only memory views and the specification's memory power, so they are estimates.

Release run at 137e09f
~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 137e09f, with an empty build folder
and an empty home folder, built release 1.1 and then the ECO, and ran the eight sign-off runs and the own
checks of both releases, in 306 minutes on 15 cores (03:01 to 08:07, beside the release runs below and a
landing check). ``make signoff`` starts the ECO's partition runs beside the release's and holds each ECO
top run until the release's top run of its grade has ended. It exited with status 2, on one own check
(below). Both releases'
figures below come from that run (``runs/signoff.csv``, which ``--record`` left unchanged). Power and IR
rest on the typical-only memory views and the specification's memory power, so they are estimates.

================================================  ============  ============  ============  ============
figure                                            1.1, 1.0 GHz  1.2, 1.0 GHz  1.1, 1.1 GHz  1.2, 1.1 GHz
================================================  ============  ============  ============  ============
``rib_partition`` setup slack (SS)                +50.7 ps      +50.0 ps      +22.7 ps      +22.0 ps
``rib_partition`` hold slack                      +5.4 ps       +5.6 ps       +5.4 ps       +5.6 ps
``rib_partition`` power, workload (mW, estimate)  25.58         25.58         28.04         28.04
``rib_partition`` IR drop, functional (%)         0.133         0.133         0.147         0.147
``rib_partition`` points per cycle                2.664         2.664         2.664         2.664
``rib_partition`` placed cells                    35,997        36,025        35,997        36,025
``rib_partition`` cell area (um2)                 5,435.2       5,437.9       5,435.2       5,437.9
``rib_partition`` verdict                         PASS          PASS          PASS          PASS
``tarbert_rib`` setup slack (SS)                  +113.3 ps     +113.3 ps     +22.3 ps      +22.3 ps
``tarbert_rib`` hold slack                        +7.4 ps       +7.4 ps       +7.4 ps       +7.4 ps
``tarbert_rib`` power, workload (mW, estimate)    114.00        114.01        124.88        124.90
``tarbert_rib`` IR drop, functional (%)           1.538         1.538         1.685         1.686
``tarbert_rib`` points per cycle                  2.664         2.664         2.664         2.664
``tarbert_rib`` placed cells                      22,687        22,687        22,687        22,687
``tarbert_rib`` cell area (um2)                   3,858.9       3,858.9       3,858.9       3,858.9
``tarbert_rib`` verdict                           PASS          PASS          PASS          PASS
================================================  ============  ============  ============  ============

The SLVT and hold-buffer shares are those of the own checks below, equal to release 1.1's at both
levels. The partition's setup slack moves by under a picosecond at both grades and its hold by +0.3 ps.
The workload case is release 1.1's, so the figure, the power (within 0.01 mW) and the IR drop stay as
released (E2). The top's timing reads the new views, which differ from the release's by about a
picosecond.

The verdict lines, in the order the runs ended::

  SIGNOFF PASS rib_partition-1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rib_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rib_partition-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rib_partition-eco1-1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tarbert_rib-1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tarbert_rib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tarbert_rib-eco1-1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tarbert_rib-eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make release-eco1`` (``signoff run --release`` at the four ECO configurations) ran in the same build,
the partitions once their ``make signoff`` runs had ended and the tops after them::

  SIGNOFF PASS rib_partition-eco1-1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rib_partition-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tarbert_rib-eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tarbert_rib-eco1-1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Eight of the nine own checks of each release passed. ``make measure`` failed at both releases in its
shift IR step: the run was started with ``env -i``, and ``scripts/measure/shift_ir.tcl`` reads the
platform through ``FLOW_HOME``, which the Makefile set but did not export (``can't read
"::env(FLOW_HOME)": no such variable``, so ``ir.txt`` stayed empty and the judge failed on it); flat
timing, shares and port clocks of the same check passed. Earlier clean runs had FLOW_HOME in their
environment. c1621f9 exports it, and ``make measure-ir`` then passed in the same build under ``env -i``,
at both releases: partition 0.100% (VDD) and 0.106% (VSS), top 0.669% and 0.589%, the same figures as
before. Because the own checks' recipe stopped there, ``make eco1-compare-lef eco1-compare-views
eco1-compare-top-def`` ran after it in the same build: the LEF equal, every pin and arc of the views kept (the largest table
difference 1.06 ps, slow), and the two top DEFs equal (sha256 b9dd75d61bd9). Release 1.2's hand-off set was
built in the run by the own checks' hand-off step, its manifests naming 137e09f, and ``make
eco1-reports`` (sign-off commit 137e09f, own-check commit c1621f9) then wrote its hold and IR reports:
partition and top together drop
1.671% (VDD) and 1.477% (VSS) at 1.0 GHz and 1.832% and 1.619% at 1.1 GHz in func, against 2.4%, and
0.770% and 0.695% in shift, against 3%, each at 1.25 times the power, as in the earlier runs. The
clean run of 9a250d2 below repeats the release with every own check passing.

Earlier runs of the release: the clean run of a0f8efa gave the same figures, with the top's ECO
configurations open on their [frozen] table and the make ending with status 2 on the top's floorplan
check (below); the clean run of a76107b, on a new machine at sign-off 1.6d, repeated it with
``runs/signoff.csv`` unchanged, in 280 minutes beside its release runs.

Own checks on the ECO's layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco1-own-checks`` (``scripts/eco1.mk``) runs the release's own checks with every input pointed at
the ECO's layouts: the partition's final database, netlist and SPEF in all four copies inside the
released top. In the clean run all nine passed after one fix, with these figures:

==========================================  ==========================================================
check                                       ECO 1's layouts (release 1.1's in parentheses)
==========================================  ==========================================================
flat timing, func at SS                     setup +120.5 ps (+121.3) at 1.0 GHz, +29.5 ps (+30.3) at
                                            1.1 GHz; hold +7.4 ps at FF in every mode (+7.4)
SLVT share                                  partition 17.46%, top 10.27% (the same)
hold-buffer share                           partition 3.10%, top 2.77%, 2.37% in func (the same)
shift IR at 1.25 times                      partition 0.100% VDD and 0.106% VSS, top 0.669% and
                                            0.589% (limits 0.6% and 2.4%)
port-register clocks, func at SS            26.4 ps from the mean (limit 50 ps)
top's views against flat timing             within 0.4 ps at every port
scan shift                                  all 36 chains, 1,515 to 1,516 flops at the top and 735 to
                                            736 in the partitions
four-state check                            the patched RTL and the ECO's netlists, XCHECK PASS
floorplan checks                            partition 11 of 11 items, top 23 of 23
==========================================  ==========================================================

The top's floorplan check failed in the clean run of a0f8efa at both releases, on its bump item (``42 faults, such
as {no VDD point under the bump at 25.0 25.0}``): it read the bump sites from
``signoff/tarbert_rib.toml``, which lost them when the configurations' shared settings moved to
``signoff/common/`` (55bf74e). 0eeb2dd reads the shared file, and the check, run again in the same build
for both releases, passed. The failure shows that the item fails when no site is listed.


What failed or went unchecked
-----------------------------

* The first whole run of ``rib_partition-eco1`` (ad1c891, before the ECO's cases existed) ran release
  1.1's cases on the patched RTL and failed bench, gatesim, coverage and mutants on geometry and shift
  (``readout frame 0 matches its expected image``, 3 errors), as E5 foresaw; every layout check passed.
* Until 63846a2, ``tarbert_rib-eco1`` stayed open at both grades on the [frozen] table that the plan gave
  it and the four goals that read its figures, which sign-off refused on an unchanged top (above). Its
  release runs in the clean build of a76107b (three threads each) ended ``SIGNOFF FAIL tarbert_rib-eco1
  (not signed off): 29 passed; failed: frozen, goals`` at both grades; in the clean build of a0f8efa the
  same runs were still in DRC at landing.
* The top's floorplan check failed in the clean run of a0f8efa at both releases until 0eeb2dd (above).
* Control mutant 100 of the partition's draw still survives at ``rib_partition-eco1`` (95% against 70%),
  as at release 1.1.
* The stage-4 marker mask of the patch is shown by no output of either level, since the quantizer masks
  markers again (E3, variant A). Only the unit bench of the transform tests it.

