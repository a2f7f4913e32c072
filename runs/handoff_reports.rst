Hand-off reports
================

``make reports`` writes the hold and static IR-drop reports of both levels into their hand-off
folders, ``build/rib_partition/handoff/reports`` and ``build/tarbert_rib/handoff/reports``. The
reports are read from the whole sign-off run of each level (``build/signoff``) and from the own checks
on the routed levels (``build/measure/routed``). They time nothing and solve no grid themselves.
``scripts/reports/hold.py`` writes the hold reports and ``scripts/reports/ir.py`` the drop reports,
with the top's drop maps drawn by ``scripts/reports/picture.py``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - read from
   * - ``hold_func.rst``, ``hold_shift.rst``, ``hold_capture.rst``
     - the five worst hold and output-hold checks of the level alone at SS and FF; the hold cells
       (``hold*``, from repair and the ECO) and those on a path with a hold check in the mode; the
       worst hold path through the input and the output pins of each partition copy
     - the sign-off timing tables of the mode at SS and FF; the flat sessions' ``cells.txt`` and
       ``timing.txt`` of the mode at the slow and fast corners
   * - ``ir_func.rst``
     - the worst drop per rail, its place, the limit and the sum of both levels at the workload's
       power
     - the sign-off report's ir check, checked against the worst node of its voltage files, the
       ``[power]`` mode of the level's sign-off configuration and the memory power (``macro_mw``) of
       its clock file (``signoff/clock/rib_partition.toml``, ``signoff/clock/tarbert_rib.toml``)
   * - ``ir_shift.rst``
     - the worst drop per rail at 1.25 times the shift power, its place and the sum of both levels
     - ``ir.txt`` and the voltage files of the own checks' shift run
   * - ``ir_func.png``, ``ir_shift.png`` (top only)
     - the top's drop per rail, VDD left and VSS right, 1 um to a pixel, with the partitions and FIFOs
       outlined and the worst node marked
     - the same voltage files

The sign-off report is accepted only when the sources it lists are those of the commit that
``REPORTS_SIGNOFF_COMMIT`` names and its layout is the DEF in ``build/``. The worst hold of each
timing table must equal the sign-off report's figure for that mode and corner, and the worst drop it
quotes must be one of the worst nodes of its voltage file. The flat run must count as many standard
cells in each level as sign-off placed, and the shift run's grid nodes (instance and place) must be
exactly those of sign-off's functional run, so that both own-check runs are tied to the signed-off
layouts. Sign-off's functional limits are the
shares divided by 1.25 (0.48% and 1.92%) and are taken as they stand. The reports judge only what
sign-off does not: the sum of both levels' drops per rail against 3% of the supply (2.4% at the
workload's power), and the shift drop of each level against its share. Every drop and every slack at
an SRAM or FIFO pin rests on the typical-only memory views and is marked as an estimate.

Each report names the sign-off run it quotes, and the run's configuration name must be the expected
one (``rib_partition``, ``tarbert_rib``), since the runs of both grades read the same layout. A run
that left checks out is named as such, with the checks it ran. The clock files exist from commit
faa5fef on, so ``REPORTS_SIGNOFF_COMMIT`` must name that commit or a later one, and an earlier one
fails the IR report. The top's run must count each partition copy with the power of the partition
run that the report quotes, which sign-off did not do with a partial partition run.

The 1.1 GHz grade
-----------------

The same target writes the grade's reports into a folder ``grade-1100mhz`` inside each level's
reports folder, under the same file names. They are read from the grade's sign-off runs
(``build/signoff/rib_partition-1100mhz``, ``build/signoff/tarbert_rib-1100mhz``) and the memory
power of the grade's clock files. Only the functional SDC differs between the grades, so the
functional hold report reads the flat sessions of mode ``func-1100mhz`` and the shift and capture
reports the same sessions as 1.0. The grade's ``ir_shift.rst`` quotes the same own-check run as the
1.0 report, since the grade leaves the shift clocks unchanged. A missing grade run or session fails
``make reports`` as a missing 1.0 input does.

Signed-off layouts
------------------

The reports in the hand-off were made from the clean sign-off of commit 2d4c8ea and the own checks of
the same run (`Clean sign-off <clean_signoff.rst>`_), with ``make reports
REPORTS_SIGNOFF_COMMIT=2d4c8ea``. Slack is in ps.

=================  =======  ==============  ==============  ===============  ================
level              mode     worst hold SS   worst hold FF   hold cells       in the mode
=================  =======  ==============  ==============  ===============  ================
``rib_partition``  func     +18.04          +9.43           1,045 (1.530%)   1,045 (1.530%)
``rib_partition``  shift    +18.04          +9.43           1,045 (1.530%)   1,045 (1.530%)
``rib_partition``  capture  +18.04          +9.43           1,045 (1.530%)   1,045 (1.530%)
``tarbert_rib``    func     +20.09          +6.86           1,325 (2.208%)   1,126 (1.813%)
``tarbert_rib``    shift    +20.09          +6.86           1,325 (2.208%)   1,325 (2.208%)
``tarbert_rib``    capture  +20.09          +6.86           1,325 (2.208%)   1,325 (2.208%)
=================  =======  ==============  ==============  ===============  ================

The top's worst hold in every mode is a scan link between two of the readout unit's output registers.
Across the partition boundary, in the flat design, the worst hold is +53.12 ps in func (FF, into
``u_partition3``), +67.10 ps in shift (FF, into ``u_partition0``) and +50.40 ps in capture (FF, out
of ``u_partition3``). No worst path listed starts or ends at a memory pin.

=================  =====  ======================================  ======================================  =====
level              mode   VDD                                     VSS                                     limit
=================  =====  ======================================  ======================================  =====
``rib_partition``  func   0.2547% (``clkbuf_leaf_5_clk``)         0.2550% (``clkbuf_leaf_5_clk``)         0.48%
``tarbert_rib``    func   1.5269% (``u_partition3``)              1.3334% (``u_partition0``)              1.92%
both               func   1.7816%                                 1.5884%                                 2.40%
``rib_partition``  shift  0.1171% (``u_lane.u_quantize._0762_``)  0.1310% (``u_lane.u_quantize._0774_``)  0.6%
``tarbert_rib``    shift  0.6393% (``u_partition3``)              0.5617% (``u_partition0``)              2.4%
both               shift  0.7564%                                 0.6927%                                 3%
=================  =====  ======================================  ======================================  =====

The drop figures are estimates. The functional ones are at the workload's power against the shares
divided by 1.25, the shift ones at 1.25 times the shift power against the shares. The top's worst
node on each rail is the node at a partition's pins, so the top's grid, not the partition's, sets
most of the total. The top's drop maps are kept beside this record (``tarbert_rib_ir_func.png`` and
``tarbert_rib_ir_shift.png``, 36 KB and 38 KB). The scan reports of both levels go into the same
folders. The first version of these reports was made from the sign-off of a1770d6, whose top then
read +0.68 ps of hold in the test modes.

The scan report of the top (``scan_report.txt``, written by the scan check's chain walk) lists all 36
chains; its top chains, one partition chain and its latches read::

  chain  block         flops  shifts  phase  lockups  first flop                                   last flop
      0  tarbert_rib    1516    1516      0        2  u_ingest_fifo1.entry2_q[47]$_DFF_P_          u_ingest_fifo3.entry2_q[19]$_DFF_P_
      1  tarbert_rib    1515    1515      0        2  u_crossbar...u_voq.out_data_q[13]$_DFF_P_    u_readout.out_data_q[111]$_DFFE_PP_
      2  tarbert_rib    1516    1516      0        1  u_ingest1.in_word_q[19]$_DFF_P_              u_readout.gen_ring[3].entry_q[22]$_DFF_P_
      3  tarbert_rib    1515    1515      0        0  u_readout.gen_ring[0].entry_q[192]$_DFF_P_   u_readout.gen_ring[0].entry_q[168]$_DFF_P_
     12  u_partition1    734     736      1        0  u_partition1/g_bank[1].u_bank.last_data_q[42]$_DFF_P_ ...

  chain  after  latch            from tree                   to tree
      0   1294  scan_lockup_0_0  u_core_clock_mux.u_mux/Y    u_ingest_clock_mux.u_mux/Y
      0   1515  scan_lockup_0_1  u_ingest_clock_mux.u_mux/Y  u_core_clock_mux.u_mux/Y
      1   1380  scan_lockup_1_0  u_core_clock_mux.u_mux/Y    u_ingest_clock_mux.u_mux/Y
      1   1514  scan_lockup_1_1  u_ingest_clock_mux.u_mux/Y  u_core_clock_mux.u_mux/Y
      2     33  scan_lockup_2_0  u_ingest_clock_mux.u_mux/Y  u_core_clock_mux.u_mux/Y

  36 chains, 29586 shift stages, 5 lockup latches

The shifts column of a partition chain counts its flops and the top's two retiming registers. At the
ports, partition 0's chains take two revolutions more than their flops and partitions 1 to 3's one
more, since their flops shift later in the revolution in which the input register took its bit
(``doc/integration.rst``, Scan chains).

Bad inputs
----------

Each check was run once on an input that must make it fail. The inputs are kept in
``build/reports_bad``.

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
   * - ``hold.py``
     - the top's shift FF timing table cut off at 4 MB
     - ``sta.tsv ends before its 'end' line``, exit 1
   * - ``hold.py``
     - the sign-off run named as of commit 0cea475
     - ``constraints/tarbert_rib/capture.sdc differs from its copy in commit 0cea475``, exit 1
   * - ``hold.py``
     - a cell count written ``21,820`` in a flat ``cells.txt``
     - ``unparsed number '21,820'``, exit 1
   * - ``hold.py``
     - the sign-off report's func FF hold figure changed to 12.3 ps
     - ``worst hold 7.825 ps, the sign-off report's hold_slack_func_FF_ns 12.300 ps``, exit 1
   * - ``hold.py``
     - the flat run of the first routed top (``build/measure/routed_run1``)
     - ``24334 standard cells in tarbert_rib, but sign-off placed 21820``, exit 1
   * - ``ir.py``
     - the shift run of the placed layouts
     - ``the shift run's VDD nodes of rib_partition differ from sign-off's in 75489 places``, exit 1
   * - ``ir.py``
     - the top's shift ``ir.txt`` without its last line
     - ``ir.txt ends before 'end ir'``, exit 1
   * - ``ir.py``
     - the top's shift VDD voltage file without the partition node
     - ``worst drop 4.203 mV, but the report gives 4.508 mV``, exit 1
   * - ``ir.py``
     - the partition's sign-off ir item rewritten without its coordinates
     - ``unparsed ir item``, exit 1
   * - ``ir.py``
     - a total limit of 1.5%
     - ``func VDD: partition and top together 1.7813%, limit 1.20%``, exit 1
   * - ``ir.py``
     - a picture limit of 20 KB
     - ``ir_func.png is 35 KB, more than 20 KB``, exit 1

Not checked
-----------

The flat run is tied to the signed-off layouts by its cell counts only, not by the hashes of the
netlists and SPEF it read. The level-alone hold table does not follow a path into
a partition, so a top path at a partition pin is marked as timed by the partition's views rather
than traced to a memory. The functional drop is not solved at 1.25 times the power. The partition's
drop is not drawn.
