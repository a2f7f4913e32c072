Releases
========

What each release is, how it was built and signed off, and where its runs are recorded. The README
gives the current release's figures; this file keeps the history of the releases and of the landing
check.

Release 1.5
-----------

Release 1.5 mends a fault in release 1.4's bank arbitration (row F8 of the design review; *Release 1.5:
a lidar that falls behind*, ``runs/release_1_5.rst``): every 16 cycles the four inputs are put in order
of the points taken in the frame, and each bank takes the point of the first requesting input in that
order. The partition's layout takes a hold repair on its routed wires, and the top's setup ECO checks a
register's hold before it moves its clock. Both levels are laid out anew. The clean run of c3121e3, in
150 minutes, gave SIGNOFF PASS at all four configurations, with every own check passing and its
figures recorded in ``runs/signoff.csv``. The release runs have not been made.

Release 1.4
-----------

Release 1.4 mends two faults in release 1.3's fixes (rows F6 and F7 of the design review; *Release 1.4:
two faults in release 1.3's fixes*, ``runs/release_1_4.rst``): the ingest ports are also closed by the
clocked copy of the ingest reset, and first place in the bank arbitration passes every 8 cycles to the
waiting input with the fewest points taken in the frame. Both levels are laid out anew. The clean run of
2e07371, in 186 minutes, gave SIGNOFF PASS at all four configurations, with every own check passing and
its figures recorded in ``runs/signoff.csv``. Two bench replays for the partition's mutant draw were
added after it (ce7b3db).

Release 1.3
-----------

Release 1.3 mends five faults found at the ports of release 1.2 (rows F1 to F5 of the design review;
*Release 1.3: five faults at the ports*, ``runs/release_1_3.rst``). ECO 1's patches are taken into the
sources (ad2989b), the RTL, the top's constraints and the partition's global-route step change, and both
levels are laid out anew. ``make signoff`` builds it and signs off its four configurations,
``rib_partition`` and ``tarbert_rib`` at 1.0 GHz and at the 1.1 GHz grade. The runs that led to it, and
the release runs of dc4d55d and f356fc9, are in its run record. The first left the top's setup at the
grade 17.9 ps short on one endpoint. The routed top then took a setup ECO at the grade (``runs/top_setup_eco.rst``),
and the clean run of f356fc9, in 133 minutes, gave SIGNOFF PASS at all four configurations, with every
own check passing and its figures recorded in ``runs/signoff.csv`` (60604b6).

Release 1.2
-----------

Release 1.2 is ECO 1, the vehicle-body cut, on release 1.1's layouts (*ECO 1: the vehicle-body cut*,
``runs/eco1.rst``; ``eco/README.rst``). From release 1.2 a point that lies in the vehicle's body
footprint (-250 to 250 cm in x, -100 to 100 cm in y of the vehicle frame) is dropped and counted. The
change is a set of patches in ``eco/``, applied to a copy of the sources, and one scripted stage on the
routed partition that replaces the cone of the transform's drop flag (35 gates added, 7 removed, none
moved). The top keeps release 1.1's database, with the patched partition's GDS merged in and its timing
views read at sign-off.

Its runs, in order:

* a0f8efa: the first clean ``make signoff SIGNOFF_FLAGS=--record`` of the eight configurations, in 175
  minutes. SIGNOFF PASS at release 1.1's four configurations and at ``rib_partition-eco1`` at both grades;
  SIGNOFF OPEN at ``tarbert_rib-eco1`` at both grades, on the [frozen] table that the plan then gave the
  top and the four goals that read its figures. The top's floorplan check failed at both releases on its
  bump sites, which 0eeb2dd fixed (``runs/eco1.rst``). The figures went into ``runs/signoff.csv``.
* a76107b: the same clean run on a new machine at sign-off 1.6d, in 280 minutes beside release runs: the
  same eight verdicts, ``runs/signoff.csv`` unchanged, every own check passing. The partition's release
  runs passed at both grades (30 checks each); the top's failed on the frozen check and its goals alone.
* 63846a2 and 137e09f: the top's configurations without the [frozen] table (review row E8: the table
  compared the released top with itself, and sign-off refused it), and the re-saved DEF comparison that
  had stood in for it removed. The clean run of 137e09f, in 306 minutes, gave SIGNOFF PASS at all eight
  configurations with ``runs/signoff.csv`` unchanged, and the release runs of the four ECO configurations
  passed in its build. The own check ``make measure`` failed there at both releases in its shift IR step,
  since the run had an empty environment and the Makefile did not export ``FLOW_HOME``; c1621f9 exports
  it, and the step passed in the same build (``runs/eco1.rst``, Release run at 137e09f).
* 9a250d2: the release. Its clean run, in 246 minutes, gave SIGNOFF PASS at all eight configurations
  with ``runs/signoff.csv`` unchanged, passed every own check of both releases and exited with status 0.
  The release runs of the four ECO configurations passed in its build, and ``make eco1-reports`` rebuilt
  the reports there (``runs/eco1.rst``, Release run at 9a250d2).

Its hand-off set (``make eco1-handoff``, in ``build/eco1/handoff``) holds for each level the GDS, the
scan-inserted netlist, the LEF, Liberty at the three corners, SPEF, the SDC of each mode and a manifest
that names ECO 1 and its commit; ``make eco1-reports`` adds the hold and IR reports of both grades.

Release 1.1
-----------

Release 1.1 is the layout built from commit ba55ddf: one layout per level, closed at 1.1 GHz, signed
off at 1.0 GHz and at the grade by one clean ``make signoff`` with ``--record`` (figures committed in
``runs/signoff.csv`` at 08ef31e), and by ``signoff run --release`` at all four configurations on that
build. Its hand-off set, built by ``make signoff`` and ``make handoff`` into ``build/rib_partition/handoff``
and ``build/tarbert_rib/handoff``, holds for each level the GDS (the top's merged with the four
partitions), the scan-inserted netlist, the LEF, Liberty at the slow, typical and fast corners, SPEF
for each corner, the SDC of func, func-1100mhz, shift and capture, a manifest with each file's stage,
commit and sha256, and the hold, IR and scan reports of ``make reports``, those of the grade in
``reports/grade-1100mhz``. The release runs and the checksums of the GDS and netlists are in
``runs/release_1_1.rst``, with the earlier attempt at 6d76676 (the same layouts), which stayed open at
``tarbert_rib-1100mhz`` on the bench's clocks. Which SDC serves which grade, and the known limits of the
views, are in ``doc/integration.rst``. Every ``make signoff`` since rebuilds it, and the clean runs of
a0f8efa, a76107b, 137e09f and 9a250d2 left its rows of ``runs/signoff.csv`` unchanged.

Release 1.0
-----------

Release 1.0 is the layout of commit 2d4c8ea, signed off at 1.0 GHz by one clean ``make signoff`` and
``signoff run --release`` at both levels (``runs/clean_signoff.rst``, ``runs/release_1_0.rst``). Its
hand-off set is rebuilt by ``make signoff``, ``make handoff`` and ``make reports`` in a checkout of that
commit.

RTL freeze
----------

The RTL was frozen at commit 3070d7b. Each RTL change after it names its cause in its commit and in
``runs/``; the one change is the readout unit's ready (6a987b6, ``runs/top_closure.rst``). The grade
needed no RTL change (``runs/grade_causes.rst``), and release 1.2 changes the RTL only through the
patches of ``eco/``.

Landing check
-------------

``make ci`` (run by ``.ci/run``) took:

=================  =========  ============  =================================================
commit             steps      minutes       beside
=================  =========  ============  =================================================
33399c9            12 of 12   6.6           nothing (before ECO 1)
5628ce5            14 of 14   9.8           two release runs
22b6444            14 of 14   41            four top sign-off runs
137e09f            14 of 14   71            two top sign-off runs, two release runs and the own checks
3e4cce8            15 of 15   17            make eco1-reports (with the transform's unit bench)
c30d90a            15 of 15   22            nothing
b45849d            14 of 14   26            the layouts and partition sign-offs of a trial run
dc4d55d            14 of 14   21            the layouts and partition sign-offs of the release run
2e07371            14 of 14   34            the layouts and sign-offs of release 1.4's release run
fe66be3            14 of 14   23            release 1.4's release runs (``make release``)
a427326            14 of 14   17            the top layout and partition sign-offs of release 1.5's release run
ab46f0e            14 of 14   15            make reports
=================  =========  ============  =================================================
