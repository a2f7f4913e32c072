Hand-off reports at the 1.1 GHz grade
=====================================

The grade signs off the release layouts a second time with ``clk_core`` at 909 ps. ``make handoff``
now writes the grade's functional SDC beside the other modes' (``rib_partition_func-1100mhz.sdc``,
``tarbert_rib_func-1100mhz.sdc``), and ``make reports`` writes the grade's hold and IR reports into
``reports/grade-1100mhz`` of each level's hand-off folder. The reports were tried on the release
layouts with grade runs of the timing, power, IR and placement checks on the sources of commit
db4d1c7::

  signoff run signoff/rib_partition.toml -D grade=-1100mhz -j 4 --only timing,power,ir,placement \
    --out build/signoff/rib_partition-1100mhz

and the same for ``tarbert_rib``, with the flat sessions of mode ``func-1100mhz`` from ``make
measure-sessions MEASURE_MODES=func-1100mhz``. The placement check is part of the runs because the
hold report ties the flat sessions to the signed-off layout by sign-off's ``placed_cells``, which a
run of timing, power and IR alone does not give.

Hand-off SDC
------------

The grade's SDC is the only new file. A changed ``flow/handoff.mk`` changes each level's hand-off
stamp, so every view was written again. Each is byte for byte the view of the main build except the
SPEF, whose ``*DATE`` line holds the time of the extraction. The grade's files differ from ``func``
only in the clock period and the port delays that follow it (partition input delay 637 ps for
700 ps).

==================================  =======  ============================
file                                bytes    sha256 (first 16 characters)
==================================  =======  ============================
``rib_partition_func-1100mhz.sdc``  154,879  062bff33c3a89e49
``tarbert_rib_func-1100mhz.sdc``    286,236  de38985158303746
==================================  =======  ============================

Reports
-------

The grade's hold reports were written for both levels and every mode. Hold does not depend on the
core period here, so every figure equals the 1.0 report's.

=================  =======  =============  =============  ==================================
level              mode     worst hold SS  worst hold FF  worst across a boundary (FF, flat)
=================  =======  =============  =============  ==================================
``rib_partition``  func     +18.04         +9.43          +53.12 (``u_partition3`` inputs)
``rib_partition``  shift    +18.04         +9.43          +67.10 (``u_partition0`` inputs)
``rib_partition``  capture  +18.04         +9.43          +50.40 (``u_partition3`` outputs)
``tarbert_rib``    func     +20.09         +6.86          +53.12 (``u_partition3`` inputs)
``tarbert_rib``    shift    +20.09         +6.86          +67.10 (``u_partition0`` inputs)
``tarbert_rib``    capture  +20.09         +6.86          +50.40 (``u_partition3`` outputs)
=================  =======  =============  =============  ==================================

Slack is in ps. The boundary column is the same for both levels because both read the flat sessions
of the whole design.

The grade's IR report was not written. The partition's run solved its drop (0.2801% on VDD and
0.2804% on VSS against 0.48%, at 27.82 mW with the banks at 2.2 mW), but the top's ir check could not
run::

  FAIL ir report: build/signoff/tarbert_rib-1100mhz/report.json: the ir check could not run (run: the
  workload's power is not known (period/clk_ingest: the workload test=workload runs clk_ingest at
  1.212 ns, and the mode func signs it off at 1.333 ns; pass the bench that period in power.workload))

The locked bench derives ``clk_ingest`` from ``clk_core``'s period, which ``signoff/pending`` already
lists, so the top's functional power and drop at the grade wait on a workload run with
``clk_ingest`` at 1.333 ns. The report needs both levels for the sum, so it fails as a whole.

Sign-off did not count the partition copies at the top with the power of a partial partition run
(``PARTIAL`` verdict). A 1.0 run of both levels with the same checks wrote the 1.0 hold reports under their old
names, but its top run counted the partitions with no power (11.93 mW in all, 0.722% VDD drop, where
the run of the main build counted 25.39 mW for each copy). ``ir.py`` now fails such a run:

  FAIL ir report: the power check of tarbert_rib did not count rib_partition with its own run's
  power, so the top's drop leaves the partitions out

The grade's partition run fails on setup, so its power may not count at the top until the partition
closes at 909 ps, besides the bench's ``clk_ingest``.

Bad inputs
----------

Each case was run once on an input that must make it fail. The inputs are kept in
``build/reports_bad_grade``.

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
   * - ``hold.py``
     - the grade's flat session ``func-1100mhz_slow`` left out
     - ``missing input .../func-1100mhz_slow/cells.txt``, exit 1
   * - ``hold.py``
     - no top run of the grade
     - ``missing input .../report.json``, exit 1
   * - ``hold.py``
     - the grade's partition run named as ``rib_partition``
     - ``is a run of rib_partition-1100mhz, not of rib_partition``, exit 1
   * - ``hold.py``
     - the grade's partition run of timing, power and IR only
     - ``has no placed_cells, so the flat run's layout can't be confirmed``, exit 1
   * - ``hold.py``
     - the 1.0 func sessions in place of ``func-1100mhz``
     - ``heading 'mode func corner slow ...' is not of mode func-1100mhz at the slow corner``, exit 1
   * - ``ir.py``
     - the main build's 1.0 runs at 36d33e7, the last commit whose sources they match
     - ``signoff/clock/rib_partition.toml is not in commit 36d33e7``, exit 1
   * - ``ir.py``
     - the 1.0 top run of timing, power, IR and placement, whose partition run was partial
     - ``did not count rib_partition with its own run's power``, exit 1
   * - ``make reports-hold-grade reports-ir-grade``
     - ``REPORTS_SIGNOFF`` naming a folder without the grade's runs
     - every report fails with ``missing input``, make exits 2

Not checked
-----------

The grade's runs left out the function, layout and release checks, and each report says so. The
grade's functional drop of the top was not solved, and the sum of both levels was not formed.

At release 1.1
--------------

The trial above ran on the release 1.0 layouts. On the release 1.1 layouts (the clean sign-off of
6d76676, `Release 1.1 <release_1_1.rst>`_), ``make reports REPORTS_SIGNOFF_COMMIT=6d76676`` at e8939c8
wrote every report of both grades and passed. The grade top's functional IR page quotes the own check
``make measure-grade-ir`` in place of sign-off's ir check, which could not run there, and says so
(VDD 1.6787% and VSS 1.4833% at the workload's power, against 1.92%; with the partition's drop
1.8253% against 2.40%). Two fixes came before it: the IR report read the own check's longer heading
(48af010), and took an ir check that is open on its pending row as one that could not run (e8939c8).

At the clean sign-off of ba55ddf, where the bench runs ``clk_ingest`` at 1.333 ns at the grade,
``make reports REPORTS_SIGNOFF_COMMIT=ba55ddf`` at 08ef31e wrote every report of both grades and
passed. The grade top's functional IR page now quotes sign-off's own ir check of
``tarbert_rib-1100mhz`` (VDD 1.6854% and VSS 1.4729% at 124.88 mW, against 1.92%; with the
partition's drop 1.8320% and 1.6190% against 2.40%). ``scripts/reports/ir.py`` is again the version
of 8f188d9, without the stand-in's input (7811bcf). The drop map ``tarbert_rib_ir_func_1100mhz.png``
in this folder is now that report's.
