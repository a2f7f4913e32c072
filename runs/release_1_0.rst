Release 1.0
===========

Release 1.0 is the layout of commit 2d4c8ea, built by one ``make signoff`` from a fresh clone with an
empty build folder (`Clean sign-off <clean_signoff.rst>`_). In the same checkout, brought forward to
commit cb79c23 (records and reports only; no source, constraint or flow file differs from 2d4c8ea),
``make handoff`` found every view up to date, ``make reports REPORTS_SIGNOFF_COMMIT=2d4c8ea`` wrote
the hold, IR and scan reports, and ``signoff run --release`` ran at both levels on 6 threads, the
partition first (48 minutes for both).

Release runs
------------

::

  SIGNOFF PASS rib_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tarbert_rib: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` nothing may stand open, and the record check compares every main figure with
``runs/signoff.csv``; both levels' figures equal the clean run's.

Hand-off set
------------

``build/rib_partition/handoff`` and ``build/tarbert_rib/handoff`` each hold the GDS, the
scan-inserted netlist, the LEF, Liberty at the slow, typical and fast corners, SPEF for each corner,
the SDC of func, shift and capture, a manifest with each file's stage, commit (2d4c8ea) and sha256,
and ``reports/`` with the hold report of each mode, the IR report of each mode and the scan report.
The top's drop maps are also kept in this folder (``tarbert_rib_ir_func.png``,
``tarbert_rib_ir_shift.png``). How each view is used is in the integration notes
(``doc/integration.rst``). The top's LEF, read into OpenROAD with the kit's technology LEF, gives
one macro of 374.128 by 315.168 um with 627 signal pins (270 west, 259 east and 98 south), the VDD
and VSS pins and 20 obstructions.

=========================  ================================================================  ==========
file                       sha256 (first 16 characters)                                      bytes
=========================  ================================================================  ==========
``rib_partition.gds``      9aec399a1d913b92                                                  53,897,974
``rib_partition.v``        d9b5508ce6b2a182                                                  7,439,584
``tarbert_rib.gds``        6d1a9a981125fed2                                                  99,292,568
``tarbert_rib.v``          1dedca6e56aa3edc                                                  4,748,156
=========================  ================================================================  ==========

Results at the release
----------------------

==============================  ==========================  ==========================
figure                          ``rib_partition``           ``tarbert_rib``
==============================  ==========================  ==========================
setup, func SS                  +23.0 ps                    +71.6 ps
hold, worst mode and corner     +9.4 ps (FF)                +6.9 ps (FF)
static IR drop, functional      0.255%                      1.53%
static IR drop, shift x 1.25    0.131%                      0.639%
hold cells of cell area         1.5%                        2.2%
SLVT share of cells             9.5%                        12.6%
cells at synthesis              30,935                      15,564
die area                        21,682 um2                  117,913 um2
==============================  ==========================  ==========================

Flat timing across the levels (own check) reads setup +23.0 ps and hold +6.9 ps. The IR figures and
every slack through a memory pin are estimates, since the memory views are typical
only. The known limits of the views are listed in the integration notes.

Open at the release
-------------------

Nothing stands in ``signoff/pending`` or ``tb/pending``. Control mutant 100 of the partition survives
its sign-off draw, which passes at 95% (``tb/README.rst``).
