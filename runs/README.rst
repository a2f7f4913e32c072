Runs
====

One row per run that decided something. Slack figures are worst setup slack (WNS) and total
negative slack (TNS) at the SS corner (0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and the
flow SDC, from the flow's own reports unless the record says otherwise. Cell counts at placement
include repair buffers and exclude taps. The SRAM and FIFO views are typical-only, so every slack
that crosses a macro pin is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - partition depth sweep (`Bank queue depth <bank_queue_depth.rst>`_)
     - bf0d914 + depth
     - synthesis
     - met in the synthesis estimate
     -
     -
     -
     -
     - 4,479.5 to 4,871.9 um2 of cells
   * - partition, scan enable timed at 1 GHz (`Partition placement <partition_placement.rst>`_)
     - before 542f11c
     - placement and repair
     - -111.4 ps
     - -293.8 ns
     -
     -
     -
     - 5,290 um2, 53.3%
   * - partition, scan enable multicycle, depth 2
     - before 542f11c
     - placement and repair
     - +14.7 ps
     - 0
     - +1.7 ps (fast)
     -
     -
     - 5,089 um2, 52.7%
   * - partition, depth 3
     - 542f11c
     - placement and repair
     - +26.3 ps
     - 0
     - met (10 hold buffers)
     -
     -
     - 5,112 um2 with taps, 52.4%
   * - partition, trial clock tree (`Partition clock tree trial <partition_clock_tree.rst>`_)
     - before 542f11c, depth 2
     - global route
     - +1.5 ps
     - 0
     - +6.8 ps
     - 0
     - not run
     - 54.6%
   * - top, scan ports straight to the partitions (`Top placement <top_placement.rst>`_)
     - before bf0d914
     - placement and repair
     - -2.3 ns in shift
     -
     -
     -
     -
     -
   * - top, phase-0 scan registers, depth 2 partition views
     - before 542f11c
     - placement and repair
     - +87.6 ps (shift +1.40 ns, capture +3.27 ns)
     - 0
     - +13.5 ps (49 hold buffers)
     -
     -
     - 27.7% of the rows
   * - top, depth 3 partition views
     - 542f11c
     - placement and repair
     - +124.8 ps
     - 0
     - met (36 hold buffers)
     -
     -
     - 3,618 um2 of cells with taps, 87.5% of the core with macros
   * - partition, equivalence at depth 3 (`Partition equivalence at depth 3 <partition_equivalence.rst>`_)
     - 1c5e2d4, then 5a112ca
     - placement and repair
     - +23.2 ps at 9b5a26b
     - 0
     - met (4 hold buffers)
     -
     -
     - 52.7% at 9b5a26b
   * - partition, clock tree plan and routing (`Partition clock tree and routing <partition_route.rst>`_)
     - efd2be5, signed off there
     - GDS, whole sign-off (SIGNOFF PASS)
     - +23.0 ps (sign-off, func SS)
     - 0
     - +9.4 ps (sign-off, FF)
     - 0
     - 0
     - 5,271 um2 of cells, 53.7%
   * - top, clock tree and routing with the routed partition's views (`Top clock tree and routing <top_route.rst>`_)
     - 5387763 and the flow files of the next commits
     - GDS, whole sign-off (SIGNOFF FAIL, see the record)
     - -301 ps (sign-off, func SS, 34 scan inputs); +44.8 ps in the flow
     - -8.0 ns in sign-off
     - -211 ps (sign-off, shift and capture, SS)
     - 0 over the real capacity
     - 0
     - 3,898 um2 of cells with taps, 87.7% of the core with macros
   * - top, timing ECO on the routed database (`Top timing ECO <top_eco.rst>`_)
     - 6d8cf6d
     - GDS, whole sign-off stopped during DRC (27 checks passed, no verdict)
     - +35.9 ps (sign-off, func SS)
     - 0
     - +6.4 ps (sign-off, capture FF)
     - 0
     - 0 router faults; sign-off DRC not finished
     - hold cells 2.3% of cell area
   * - top, tester clock from the register tree, ECO and whole sign-off of both levels (`Tester clock from the register tree <top_tester_clock.rst>`_)
     - a1770d6, signed off there
     - GDS, whole sign-off of both levels (SIGNOFF PASS)
     - +8.1 ps (sign-off, func SS); +10.1 ps flat
     - 0
     - +0.7 ps (sign-off, shift and capture SS; -111.9 ps before the ECO); +5.2 ps flat
     - 0
     - 0
     - 3,759 um2 of cells, hold cells 1.4% of it
   * - top, trees balanced for the test modes, every mode repaired, tester clock buffer, ready off the readout gates (`Top closure at the causes <top_closure.rst>`_)
     - 6a987b6 and c5470d8
     - GDS, whole sign-off of the top (SIGNOFF FAIL on levels and record only, see the record)
     - +71.6 ps (sign-off, func SS); +23.0 ps flat
     - 0
     - +6.9 ps (sign-off, FF); +7.0 ps before the ECO, no miss; +6.9 ps flat
     - 0 over the real capacity
     - 0
     - 3,924 um2 of cells, hold cells 2.2% of it
   * - both levels, clean ``make signoff`` from a fresh clone (`Clean sign-off <clean_signoff.rst>`_)
     - 2d4c8ea, signed off there
     - GDS, whole sign-off of both levels (SIGNOFF PASS) and every own check
     - partition +23.0 ps, top +71.6 ps (sign-off, func SS); +23.0 ps flat
     - 0
     - partition +9.4 ps, top +6.9 ps (sign-off, FF); +6.9 ps flat
     - 0 over the real capacity
     - 0
     - partition 5,271 um2 of cells (53.7%), top 3,924 um2 of cells
   * - release 1.0: ``signoff run --release`` of both levels on the clean build (`Release 1.0 <release_1_0.rst>`_)
     - layout of 2d4c8ea, run at cb79c23
     - release sign-off of both levels (SIGNOFF PASS, 29 and 30 checks)
     - partition +23.0 ps, top +71.6 ps (sign-off, func SS)
     - 0
     - partition +9.4 ps, top +6.9 ps (sign-off, FF)
     - 0 over the real capacity
     - 0
     - as the clean sign-off
   * - both levels of release 1.0 timed at the 1.1 GHz grade (`The 1.1 GHz grade: causes <grade_causes.rst>`_)
     - layouts of 2d4c8ea, configurations of faa5fef
     - sign-off's timing group at 909 ps
     - partition -68.0 ps, top -19.4 ps (sign-off, func SS); -68.0 ps flat
     - partition -12.89 ns, top -0.483 ns; -51.8 ns flat
     - met (flat +6.9 ps at FF)
     - not read
     - not run
     - as released
   * - partition synthesized for 909 ps
     - before 7d04a00
     - floorplan, stopped by the outline script (FLW-804, 0.552 of the core over 0.55)
     -
     -
     -
     -
     -
     - 4,692 um2 of cells at synthesis (+5.2%)
   * - partition synthesized for 909 ps at high effort, laid out at 909 ps
     - before 7d04a00
     - GDS, sign-off's timing group at the grade
     - +6.3 ps (sign-off, func SS)
     - 0
     - +4.6 ps (FF)
     - not read
     - not run
     - 5,426 um2 of cells
   * - partition's 1.0 ns netlist laid out at 909 ps
     - before 7d04a00
     - GDS, sign-off's timing group at the grade (port_buffers fails at 2 ports)
     - +9.4 ps (sign-off, func SS)
     - 0
     - +4.2 ps (FF)
     - not read
     - not run
     - 5,288 um2 of cells
   * - both partitions above, repair margins of 15 ps
     - before 7d04a00
     - GDS, sign-off's timing group at the grade
     - high effort +18.3 ps; 1.0 ns netlist +21.2 ps (port_buffers fails at 1 port)
     - 0
     - high effort +1.4 ps; 1.0 ns netlist +5.8 ps (FF)
     - not read
     - not run
     - 5,506 and 5,430 um2 of cells
   * - top laid out at 909 ps on the 1.0 GHz partition views, 3 threads (trial)
     - before 7d04a00
     - GDS and ECO, sign-off's timing group at the grade
     - -7.5 ps, ``readout_tready`` (23 endpoints)
     - -0.059 ns
     - met
     - not read
     - not run
     - not read
   * - both levels closed at the grade (`The 1.1 GHz grade: causes <grade_causes.rst>`_)
     - 7d04a00
     - GDS and ECO, sign-off's timing group of the top at the grade
     - top +22.3 ps (sign-off, func SS at 909 ps)
     - 0
     - top +7.4 ps (FF)
     - not read
     - not run
     - partition 54.5% utilization (floorplan check)
   * - 1.1 GHz grade: timing, power, IR and placement of both levels, and the grade's hand-off reports (`Hand-off reports at the 1.1 GHz grade <handoff_reports_1100mhz.rst>`_)
     - release 1.0 layouts, sources of db4d1c7
     - grade runs with 23 checks left out (SIGNOFF FAIL on slack, and at the top on power and IR)
     - partition -68.0 ps, top -19.4 ps (sign-off, func SS)
     - partition -12.89 ns over 461 endpoints, top -0.48 ns over 39
     - partition +9.4 ps, top +6.9 ps (sign-off, FF)
     -
     -
     - as the clean sign-off
   * - both levels, clean ``make signoff`` from a fresh clone at both clocks (`Release 1.1 <release_1_1.rst>`_)
     - 6d76676
     - GDS, whole sign-off of four configurations (PASS at rib_partition, rib_partition-1100mhz and tarbert_rib; OPEN at tarbert_rib-1100mhz on its pending items) and every own check
     - 1.0 GHz: partition +50.7 ps, top +113.3 ps, flat +121.3 ps; 1.1 GHz: partition +22.7 ps, top +22.3 ps, flat +30.3 ps (func SS)
     - 0
     - partition +5.4 ps, top +7.4 ps (sign-off, FF); +7.4 ps flat
     - global route: 2 tracks on 2 gcell edges (partition), 9 on 9 (top), of the adjusted capacity; detailed route clean
     - 0
     - partition 5,435 um2 of cells (54.5%), top 3,859 um2 of cells
   * - release 1.1: ``signoff run --release`` of the four configurations on the clean build (`Release 1.1 <release_1_1.rst>`_)
     - layout of 6d76676, run at bf1f676
     - release sign-off (SIGNOFF PASS at rib_partition, rib_partition-1100mhz and tarbert_rib, 29, 29 and 30 checks; SIGNOFF FAIL at tarbert_rib-1100mhz on its four pending items, 27 passed)
     - as the clean sign-off
     - 0
     - as the clean sign-off
     - as the clean sign-off
     - 0
     - as the clean sign-off
   * - testbench clocks at their own periods, ten runs at 1.0 ns and at the grade (`Testbench clocks before and after <bench_clocks.rst>`_)
     - 5bac4c4 against its parent
     - RTL simulation of the bench
     -
     -
     -
     -
     -
     - 1.0 ns: every log equal before and after; grade: every run passes with ``clk_ingest`` at 1.333 ns and ``clk_test`` at 2.5 ns
   * - both levels, clean ``make signoff`` from a fresh clone at both clocks (`Release 1.1 <release_1_1.rst>`_)
     - ba55ddf
     - GDS, whole sign-off of four configurations (SIGNOFF PASS at all four, 28, 28, 29 and 29 checks) and every own check
     - 1.0 GHz: partition +50.7 ps, top +113.3 ps, flat +121.3 ps; 1.1 GHz: partition +22.7 ps, top +22.3 ps, flat +30.3 ps (func SS)
     - 0
     - partition +5.4 ps, top +7.4 ps (sign-off, FF); +7.4 ps flat
     - as at 6d76676 (same DEFs)
     - 0
     - partition 5,435 um2 of cells (54.5%), top 3,859 um2 of cells
   * - release 1.1: ``signoff run --release`` of the four configurations on the clean build (`Release 1.1 <release_1_1.rst>`_)
     - layout of ba55ddf, run at 08ef31e
     - release sign-off (SIGNOFF PASS at all four configurations, 29, 29, 30 and 30 checks)
     - as the clean sign-off
     - 0
     - as the clean sign-off
     - as the clean sign-off
     - 0
     - as the clean sign-off
   * - ECO 1, function: the patched copy and its cases, lock, design and bench of both levels at both grades, mutants and coverage of the top, and the ECO's cases on release 1.1's RTL (`ECO 1: the vehicle-body cut <eco1.rst>`_)
     - 0b472e5
     - RTL simulation of the bench
     -
     -
     -
     -
     -
     - all 12 runs pass at the four -eco1 configurations; mutants 30 of 30 and 20 of 20, lines 99.7%, branches 98.9%; body and body_markers fail on release 1.1's RTL
   * - ECO 1, layout: the stage on release 1.1's routed partition, the first whole run of rib_partition-eco1 on release 1.1's cases, and a run of tarbert_rib-eco1 without the function checks (`ECO 1: the vehicle-body cut <eco1.rst>`_)
     - ad1c891
     - routed partition, merged top GDS
     - partition +50.0 ps (sign-off)
     - 0
     - +5.6 ps (sign-off)
     - 0
     - 0 (router and sign-off's drc at both levels)
     - 35 cells added, 7 removed, none moved; 5,437.9 um2 of cells in the partition
   * - release 1.2, clean make signoff of the eight configurations and the own checks of both releases (`ECO 1: the vehicle-body cut <eco1.rst>`_)
     - a0f8efa
     - sign-off
     - partition +50.0 ps, top +113.3 ps (sign-off, 1.0 GHz); +22.0 and +22.3 ps at 1.1 GHz
     - 0
     - +5.6 ps partition, +7.4 ps top
     - 0
     - 0
     - as the ECO's layout
   * - release 1.2, the same clean make signoff repeated on a new machine at sign-off 1.6d, with the release runs of the four ECO configurations (`ECO 1: the vehicle-body cut <eco1.rst>`_)
     - a76107b (comparisons at 22b6444)
     - sign-off and release sign-off (partitions SIGNOFF PASS, 30 checks; tops SIGNOFF FAIL on the pending frozen check and its goals alone, 29 checks passing)
     - as the run of a0f8efa (``runs/signoff.csv`` unchanged)
     - 0
     - as the run of a0f8efa
     - 0
     - 0
     - as the ECO's layout
   * - release 1.2 at 137e09f: clean make signoff of the eight configurations with the own checks of both releases, and the release runs of the four ECO configurations in its build (`ECO 1: the vehicle-body cut <eco1.rst>`_)
     - 137e09f (shift IR again at c1621f9)
     - sign-off (SIGNOFF PASS at all eight) and release sign-off (SIGNOFF PASS at the four ECO configurations, 30 checks each); own check measure failed on its shift IR step, passed again after c1621f9
     - as the run of a0f8efa (``runs/signoff.csv`` unchanged)
     - 0
     - as the run of a0f8efa
     - 0
     - 0
     - as the ECO's layout
   * - release 1.2 at 9a250d2: clean make signoff of the eight configurations with the own checks of both releases, and the release runs of the four ECO configurations in its build (`ECO 1: the vehicle-body cut <eco1.rst>`_)
     - 9a250d2
     - sign-off (SIGNOFF PASS at all eight, make exit status 0, every own check passing) and release sign-off (SIGNOFF PASS at the four ECO configurations, 30 checks each)
     - as the run of a0f8efa (``runs/signoff.csv`` unchanged)
     - 0
     - as the run of a0f8efa
     - 0
     - 0
     - as the ECO's layout
   * - release 1.3, first layout of the mended RTL; lock failed on the kept geometry case (`Release 1.3 <release_1_3.rst>`_)
     - 3509752
     - partition sign-off started, top timing checks run alone
     - top +49.6 ps at 1.0 GHz
     - 0
     - top +8.6 ps
     - 0
     -
     -
   * - release 1.3, arbitration by input number; partition electrical failed on one net behind the test_mode gate (`Release 1.3 <release_1_3.rst>`_)
     - 51cbd94
     - partition sign-off at both grades (27 of 28 checks)
     - partition +44.7 ps at 1.0 GHz, +16.7 ps at 0.909 ns
     - 0
     - partition +2.3 ps
     - 0
     - 0
     - partition 5,488 um2 of cells, 54.8%
   * - release 1.3, partition with the global-route repair hook, from the clock tree on (`Release 1.3 <release_1_3.rst>`_)
     - 3ae61d8
     - routed partition; electrical, slack and corners of its sign-off
     - +44.3 ps at 1.0 GHz
     - 0
     - +6.6 ps
     - 0
     -
     -
   * - release 1.3, the release run: both layouts, the four sign-off runs and the own checks (`Release 1.3 <release_1_3.rst>`_)
     - dc4d55d
     - sign-off: SIGNOFF PASS at rib_partition at both grades and at tarbert_rib; tarbert_rib-1100mhz failed slack on one endpoint
     - partition +44.3 ps and +16.3 ps; top +73.1 ps and -17.9 ps at the grade
     - top -0.018 ns at the grade, 0 elsewhere
     - partition +6.6 ps; top +6.2 ps
     - 0
     - 0
     - partition 5,500 um2 of cells, 54.9%
   * - release 1.3, the top's setup ECO at the grade on a copy of the release run's routed top (`Top setup ECO at the 1.1 GHz grade <top_setup_eco.rst>`_)
     - 535de0b
     - top through both ECOs and hand-off; sign-off's slack, electrical and clocks at both grades
     - top +106.9 ps at 1.0 GHz, +15.9 ps at the grade (sign-off)
     - 0
     - top +7.1 ps
     - 0
     - 0
     - 3 clock buffers and 34 hold buffers added, 10 cells resized
   * - release 1.3, the release run after the top's setup ECO: both layouts, the four sign-off runs and the own checks (`Release 1.3 <release_1_3.rst>`_)
     - f356fc9
     - sign-off: SIGNOFF PASS at all four configurations; every own check passed
     - partition +44.3 ps and +16.3 ps; top +106.9 ps and +15.9 ps at the grade
     - 0
     - partition +6.6 ps; top +7.1 ps
     - 0
     - 0
     - partition 5,500 um2 of cells, 54.9%; top 3,859.7 um2
   * - release 1.4, the release run: both layouts, the four sign-off runs and the own checks (`Release 1.4 <release_1_4.rst>`_)
     - 2e07371
     - sign-off: SIGNOFF PASS at all four configurations; every own check passed
     - partition +49.0 ps and +21.0 ps; top +119.1 ps and +28.1 ps at the grade
     - 0
     - partition +2.3 ps; top +6.0 ps
     - 0
     - 0
     - partition 5,458.7 um2 of cells, 54.7%; top 3,862.3 um2
   * - release 1.5, the partition with the inputs ordered by points taken, before the routed hold repair (`Release 1.5 <release_1_5.rst>`_)
     - 9847936
     - partition through hand-off; sign-off's slack check at both grades
     - partition +32.9 ps at 1.0 GHz, +4.9 ps at the grade (sign-off)
     - 0
     - partition -0.27 ps at FF on 2 endpoints (test_scan_in[2] and beat_valid)
     - 0
     - 0
     -
   * - release 1.5, the partition with the hold repair on its routed wires (`Release 1.5 <release_1_5.rst>`_)
     - 29bc337
     - partition through hand-off; sign-off's slack and electrical checks at both grades
     - partition +34.1 ps at 1.0 GHz, +6.1 ps at the grade (sign-off)
     - 0
     - partition +12.3 ps
     - 0
     - 0
     - 88 hold buffers added and 95 cells resized on the routed wires
   * - release 1.5, the top on that partition (`Release 1.5 <release_1_5.rst>`_)
     - 2859f65
     - stopped in the top's setup ECO: a clock move left u_readout.count_q[0] at -2.8 ps of hold
     - top 0.2 ps short of the ECO's 20 ps target in the router's timer
     -
     -
     - 0
     - 0
     -
   * - release 1.5, the top with the setup ECO's hold room check (`Release 1.5 <release_1_5.rst>`_)
     - c3121e3
     - top through both ECOs and hand-off; sign-off's slack and electrical checks at both grades
     - top +101.4 ps at 1.0 GHz, +10.4 ps at the grade (sign-off)
     - 0
     - top +5.4 ps
     - 0
     - 0
     - no clock moved
   * - release 1.5, the release run: both layouts, the four sign-off runs and the own checks (`Release 1.5 <release_1_5.rst>`_)
     - c3121e3
     - sign-off: SIGNOFF PASS at all four configurations; every own check passed
     - partition +34.1 ps and +6.1 ps; top +101.4 ps and +10.4 ps at the grade
     - 0
     - partition +12.3 ps; top +5.4 ps
     - 0
     - 0
     - partition 5,504.5 um2 of cells, 54.9%; top 4,021.9 um2
