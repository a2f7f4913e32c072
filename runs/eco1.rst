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
