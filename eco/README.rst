ECO 1: the vehicle-body cut (release 1.2)
==========================================

From release 1.2 a point whose transformed coordinates lie in the vehicle's body footprint,
-250 <= x <= 250 cm and -100 <= y <= 100 cm in the vehicle frame (whatever z), is dropped and counted
once in its lane's dropped-point counter (status select 0 to 3). A marker is never cut or counted. The
rule is in *Tarbert-RIB interface specification* (Point arithmetic, Status counters) and *Tarbert-RIB
design specification* (Release 1.2), the review in rows E1 to E11 of the design review, and the runs in
``runs/eco1.rst``.

The sources now hold the body cut, and the layouts are built from them, so nothing in the build or the
landing check reads this folder or the ECO's make files (``eco/eco.mk``, ``flow/rib_partition/eco.mk``,
``flow/tarbert_rib/eco1.mk``, ``scripts/eco1.mk``) and sign-off configurations (``signoff/*-eco1.toml``,
``designs/*-eco1*.json``). They run at commit 9a250d2, where the Makefile includes them, and the
description below is of that commit.

At that commit release 1.1's RTL, testbench, cases, model and generator stay as they are. ``make eco1-source``
(``eco/eco.mk``) copies ``rtl/``, ``model/`` and ``tests/gen_cases.py`` to ``build/eco1/source``, applies
every ``eco/*.patch`` there with ``patch -p1``, runs the model's self-test and writes the cases of release
1.2 in ``build/eco1/source/tests/cases``. The design files ``designs/*-eco1*.json`` point the locked
testbench at the copy's RTL and cases, and the sign-off configurations ``signoff/*-eco1.toml`` read them.

Patches
-------

=========================  ========================  ============================================================
patch                      file                      change
=========================  ========================  ============================================================
``rib_transform.patch``    ``rtl/rib_transform.sv``  stage 4 compares the rounded 19-bit row sums of x and y with
                                                     +-250 and +-100 cm, bounds included (``inside_body``), and
                                                     ORs the result into the drop flag with the saturation check,
                                                     both masked by the marker flag. No port, register, stage or
                                                     clock changes
``rib_model.patch``        ``model/rib_model.py``    ``BODY_X_LIMIT``, ``BODY_Y_LIMIT``, ``BODY_CUT`` (False
                                                     gives release 1.1's rules) and ``inside_body()``;
                                                     ``locate()`` drops a body point after the saturation check
                                                     with the reason ``"body"``, keeping where it would have
                                                     landed; the self-test's ``check_body_cut``: bounds included
                                                     on every side and corner, one centimetre outside kept, the
                                                     bumper in row 61, rounding at the bounds, one count for two
                                                     or three reasons, a marker after body points neither cut nor
                                                     counted
``gen_cases.patch``        ``tests/gen_cases.py``    geometry's shortest range 110 cm side-on instead of 100 cm;
                                                     the cases body and body_markers; checks that no workload
                                                     point lies in the footprint, that every point of the other
                                                     released cases in the footprint is dropped for another
                                                     reason too, and that every point of body's first frame is
                                                     dropped or kept as planned and counted once; the copy's
                                                     cases README
=========================  ========================  ============================================================

The patches are unified diffs against release 1.1's files with ``a/`` and ``b/`` paths and no
timestamps. To change one, edit the file in a copy and write the diff again, for example ``diff -u
--label a/model/rib_model.py --label b/model/rib_model.py model/rib_model.py COPY/model/rib_model.py >
eco/rib_model.patch``.

Cases
-----

Release 1.1's cases are written again in the copy. All but geometry are the same byte for byte, which
the landing check compares with ``tests/cases``; the copy's ``tests/cases/README.rst`` describes every
case.

==============  ======================================  ==============================================  ==============
case folder     run                                     what it holds                                   review
==============  ======================================  ==============================================  ==============
workload        ``+test=workload``                      release 1.1's, byte for byte; no point in the   E2
                                                        footprint, so the figure, power and IR compare
geometry        ``+test=geometry``; ``+test=shift``     release 1.1's with the 100 cm point (lane 1),   E5
                replays it last                         which lies in the footprint, replaced by 110
                                                        cm side-on; counters unchanged
body            ``+test=geometry +case=body``           frame 1: under each lane's transform every      E1, E3, E5, E6
                                                        side of the footprint at its bound (dropped)
                                                        and one centimetre outside (kept) at four
                                                        places, the four corners, a bumper edge at
                                                        (+-240, +-60, 40) cm in row 60 or 61, kerbs
                                                        and steps just outside (kept), five points
                                                        with two or three reasons (counted once),
                                                        release 1.1's 100 cm geometry point (dropped);
                                                        frame 2: body points in mid-traffic, single,
                                                        in pairs and in runs of eight and twelve, with
                                                        tvalid high; frame 3: a body point and a
                                                        dropped point before the marker; frame 4:
                                                        markers only
body_markers    ``+test=markers +case=body_markers``    eight frames with ingest gaps and random        E3
                                                        readout_tready; every frame of every lane ends
                                                        on a body point, alone or before a zero point
                                                        (the marker then reads the body point's row
                                                        sums), a point outside the rows, a saturated
                                                        point or a saturated point in the footprint;
                                                        frame 3 markers only; one frame of body points
                                                        alone
the others      their release runs                      release 1.1's, byte for byte (status: two       E5, E6
                                                        points of lane 2 outside the rows also lie in
                                                        the footprint and count once)
==============  ======================================  ==============================================  ==============

Every run of ``designs/*-eco1*.json`` carries ``+cases=build/eco1/source/tests/cases``; the two new runs
name their folder with ``+case``, which the locked testbench replays under the named run's procedure.
The bench has twelve runs, the most it may have.
