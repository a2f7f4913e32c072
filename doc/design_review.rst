Tarbert-RIB design review
=========================

Before design work the architecture was worked through in concrete cases: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans and
the design's own hazards. Each fault below was shown with a failing case and fixed in the architecture
before the RTL. A second pass over the extended architecture found S1 to S5, the protocol models
found P1 to P4, the first top placement found S6, and the equivalence check and the first sign-off
run of the routed partition found I1 and I2. All four were fixed in the RTL. A reading of the first
signed-off top found C1 to C4, which were fixed in the flow and, for C4, in the readout unit. A review of
the 1.1 GHz grade's plan, before any RTL of its readout port stage, found G1 to G7. A review of the plan
of ECO 1 (release 1.2), which was first a near-range cut of points under 160 cm from the vehicle origin,
found E1 to E11, E1 to E4 serious, and the plan became the vehicle-body cut. E1 to E6 and E11 concern the
function, E7 to E10 the layout. Cases worked through the ports of release 1.2 found F1 to F5, and those of
release 1.3 found F6 and F7 in two of their fixes. All seven were fixed in the RTL and laid out anew at
both levels. The rules that the fixes set are in *Tarbert-RIB interface
specification* and *Tarbert-RIB design specification*. Covering runs name the testbench cases (workload,
geometry, ties, config, readout, markers, ingest_reset, core_reset, status, phase_locked, ingest_pulse,
turning, and body and body_markers for the cut), the scan shift simulation (shift) and the project's own checks.

====  ========  ==================================================  ============================================  ============================================
id    severity  failing case                                        fix                                           covered by
====  ========  ==================================================  ============================================  ============================================
R1    serious   A one-entry input register with a registered ready  Every link with a registered ready ends in a  workload: ``points_per_cycle`` at least 2.4
                passes one point every two cycles. With yaws 0,     two-entry input buffer.                       with all four lidars aimed at one partition,
                90, 180 and 270 degrees each lidar stays on one                                                   assertion that a link with a full source and
                input of one partition for about 1,700 cycles, so                                                 a ready sink moves a beat every cycle
                four inputs give 2.0 points per cycle, below 2.4.
R2    serious   The first CORDIC scales the planar range by K but   z is multiplied by K beside the first         geometry: points at both edges of every row
                not z, so elevation is atan(z / (K r)): (2000, 0,   CORDIC, and the gain stage removes K squared  and at known ranges against the reference
                300) cm lands in row 55 instead of 60.              from the range.                               model
R3    serious   With bank = q xor row, readout beats 126 and 129    Bank = (q[2:0] + row[2:0]) mod 8, so one      readout: every word written back, with
                both use bank 5, and beat 126's write-back falls    bank's readout words are 7, 8 or 15 beats     ``readout_tready`` low for one and two
                in the cycle of beat 129's read, at 15 row          apart.                                        cycles at row boundaries, bank model
                boundaries a frame, so beats combine mismatched
                words.
R4    serious   An index reaches the beat register about 5 cycles   The round trip L is stated (6 cycles) and     readout: assertion that with
                after issue but the readout unit held two beats,    the readout unit holds L + 1 beats.           ``readout_tready`` high an image leaves
                so readout ran at 2/5 beat per cycle.                                                             within 2048 + L cycles
R5    serious   Two lidars return range code 500 for one cell, and  The merge compares {range, sensor} as one     ties: every tie in both arrival orders, four
                the stored sensor depends on arrival order.         key, so the lower sensor wins a tie.          lidars at once, nearer range against lower
                                                                                                                  sensor
R6    serious   An ingest reset alone clears the write pointer      The ingest reset freezes the write pointer    ingest_reset: reset inside a half-decoded
                while the read side runs: the Gray pointer jumps,   and holds tready low. The core side flushes,  packet with beats in the FIFO, one lane's
                stale beats enter a half-decoded packet, and a      resynchronizes the lanes and releases tready  marker past the FIFO and another's inside,
                payload value of 0x4000 decodes as a false marker,  after a synchronized flush-done. Only the     access in the first cycle of tready
                shifting that lidar's frames for good.              core reset clears pointers.
R7    serious   In shift, a ``test_scan_en`` fall at 4 ns reaches   Only the generator reads ``test_scan_en``.    shift: ``test_scan_en`` lowered and raised
                partition 2's scan muxes before the generator's     It finishes the revolution, holds every       at each of the four phase offsets, every
                hold starts, so partition 2 captures one shift      phase low for one, and switches its           chain checked, generator assertion that scan
                early.                                              registered scan enable in the middle of the   enable never changes within 5 ns of a phase
                                                                    hold.                                         edge
R8    serious   With ``frame_drained`` a plain level, frame         Drained is reported after the sweep only,     markers: back-to-back marker-only frames,
                control saw the old drained state after the         tagged with the parity of the frame it        the first frame after reset marker-only,
                advance and read the next frame early. After a      closes.                                       core_reset, frame model
                core reset, marker-only streams drained during the
                initialization sweep.
R9    serious   15 um pipeline channels leave 11 um rows beside     Pipeline channels are 20 um (16 um rows).     ``signoff run --early`` on the first placed
                the macro halos, too short for taps. The same       The keep-out lanes, the keep-out and the      partition and top, with no tap failure
                holds for the 12.5 um keep-out lanes and the 10 um  margins carry no rows.
                margins.
R10   serious   A queue depth chosen only to reach 27,000 cells     The depth nearest 27,000 cells among those    bank queue depth study for depths 2 to 8,
                could be 2 or 3, where 2.4 points per cycle is      at which the queue study shows at least 2.4.  workload ``points_per_cycle``
                unproven, or 5 to 8 only to add cells.
M1    minor     A return at 32,764 cm quantizes to 8191, the empty  The code truncates, and a code of 8191 or     geometry: points at 32,760 and 32,764 cm
                code, without being counted as dropped.             more drops the point.
M2    minor     A sensor-frame (0, 0, 0) becomes the mount          Zero points are flagged at decode and         geometry: zero point under a translation
                position after the transform and wins every cell    dropped.
                it lands in.
M3    minor     Counting binned points caps the rate figure when a  ``points_per_cycle`` counts point beats       workload
                lidar's beams leave the rows.                       taken from the FIFOs.
M4    minor     16-bit transformed coordinates wrap, binning a      18-bit signed and saturating. A saturated     geometry: 32,700 cm with 200 cm of
                point 180 degrees away.                             coordinate drops the point.                   translation, saturating coefficients
M5    minor     A configuration packet cut short by tlast mixes     Only a complete packet becomes active.        config: packets cut at every payload beat,
                new and old coefficients.                           Others are dropped and counted.               one and two payload beats too many, stray
                                                                                                                  runs
M6    minor     ``tready`` stayed high for two ingest edges after   The synchronized resets assert                ingest_reset and core_reset with the reset
                a reset assertion.                                  asynchronously and gate ``tready``.           asserted while ``tvalid`` is high
M7    minor     The kit's FIFO model has one clock and the wrong    The project writes its own macro models for   every bench and gate simulation runs on them
                pins, and the SRAM model ORs writes.                its simulations.
M8    minor     Most north-partition links pass beside the          Corrected: the 12.5 um lanes carry them, at   global-route congestion map of the top
                keep-out, not below it.                             about 40% of their vertical tracks.
M9    minor     576 FIFO inputs with 50 ps of hold each put the     Write mask tied inside the wrapper, input     hold-buffer share script at the top
                top near the 8% hold-buffer limit.                  registers against the pin edge.
M10   minor     The kit's SRAM views charge clock energy and macro  The required SRAM figures replace the views'  IR reports state the SRAM power used
                power adds to it, counting SRAM power twice.        clock energy in power and IR runs.
M11   minor     A mirrored copy cannot be on the top's M4 and M6    Partition pins on M4 only.                    top global route with no off-track pin
                tracks at once.                                                                                   access error
M12   minor     The shift IR analysis applied the 1.25 factor       Shift at 1.25 times its power against 0.6%    shift IR script
                twice.                                              and 2.4%.
S1    serious   The generator's scan enable drives the scan muxes   The registered scan enable is ANDed with      shift: ``clk_test`` stopped with the
                in functional mode too, so a functional chip        ``test_mode`` before it drives any scan mux,  registered scan enable at 1, then a
                depends on ``clk_test`` running and on the          clock-gate test enable or partition port.     functional replay with exact frames
                generator's reset.
S2    serious   After a reset of one clock domain, the inserted     Frame numbers in every marker. Lane sync      ingest_reset, core_reset, status, markers
                markers of the first scheme let one lidar's frame   discards, forwards or inserts markers by
                numbers slip against the others, and images mix     number, so every image takes one frame
                frames.                                             number from every lane.
S3    serious   An ingest reset inside a configuration packet       Every beat carries its kind in bits 63:62,    config, ingest_reset with the reset inside a
                leaves a decoder that counts payload beats, and a   and a packet is exactly a header and four     packet
                payload beat decodes as a marker or point.          payload beats with tlast on the fourth.
S4    minor     The tester has no view of the shift phase, so it    ``test_shift_clock`` gives ring state 0 in    shift: scan data driven and sampled against
                cannot place scan data against the staggered        test mode, and the scan data ports are timed  ``test_shift_clock``
                clocks.                                             against it.
S5    serious   After a flush the lane decoder still holds the old  ``beat_restart`` marks the first beat after   ingest_reset, core_reset
                packet state and transform, and nothing tells it    a resynchronization. The decoder clears its
                that the stream restarted.                          packet state and drops points until a new
                                                                    packet is active.
S6    serious   With the partitions' chains wired straight to the   One phase-0 register on each partition        shift timing at the top (placement read
                scan ports, the tester's 4 ns window after          chain's input and output at the top           +1.40 ns), scan shift simulation through
                ``test_shift_clock`` covers phase 1's capture edge  (``rib_scan_retime``), so every scan port is  every chain
                and ends before phase 3's data leaves: -2.0 ns and  timed against phase 0 alone.
                -2.3 ns in shift at the first top placement.
P1    serious   A flush that stops once at the synchronized write   The flush runs while the core side's copy of  ingest_reset: the generator checks every
                pointer leaves the last beats written before the    the ingest reset is low and for 7 cycles      number of beats up to 136 removed by the
                ingest reset. A stale marker then serves as the     after, so every beat written before the       flush, frame model
                first marker for the restarted lidar's points, and  assertion is removed.
                a point of frame 16 is merged into image 15 (frame
                model).
P2    minor     With one ingest reset per lane, a lane that         In SKIP a marker at or ahead of B is taken    status, frame model
                recorded its first marker before the reset and      by the RUN rule.
                whose lidar resumed past B - 1 waits in SKIP until
                the numbers wrap. The design's single ingest reset
                returns every lane to SEEK, where the strict rule
                also passes.
P3    minor     Repeated ingest resets that each skip a frame       The specification bounds a lidar's resume     markers (numbers wrapping through 255 to 0),
                leave a lidar 8 (128 in the design) frames ahead    point to less than 64 frames from the frame   frame model
                of its lane, whose markers then compare as behind   being built.
                until the numbers wrap (frame model).
P4    serious   Forwarding only from the point in its write cycle   The merge base is the write register's word,  ties: back-to-back points from several
                loses a point: points A and C to one cell read two  else the word written in the cycle before,    sources into one word, bank model
                cycles apart, A writes after C reads and has left   else the registered read data.
                the write register by C's merge (bank model).
I1    minor     At a bank queue depth of 3 the two-bit read index   The read returns entry 0 for an index past    partition equivalence in the landing check
                has a fourth value. No reset reaches it, but the    the last entry.                               (the reference writer reports no x)
                array read gave x there in simulation and any
                value in the netlist, and the equivalence check
                found no relation between the registers.
I2    minor     The top's link register carried the reserved        The top drives bits 61:48 low from no         structure check of the partition's sign-off
                bits 61:48 of every beat to the partitions, which   register, and the partition's sign-off        (unread inputs listed with the reason)
                read none of them: 56 flops that served nothing.    configuration lists them as unread.
C1    serious   In shift and capture ``clk_core`` and               The tree step delays the ingest tree at its   sign-off slack in shift and capture at SS,
                ``clk_ingest`` both carry phase 0, but their trees  root until the two trees' mean register       TT and FF before and after the ECO; floorplan
                were built about 100 ps apart, so scan links and    arrivals meet in shift, and a lockup latch    check ``chains/lockup``; scan shift
                synchronizer first stages from ingest into core     stands where a chain changes tree.
                registers missed hold by up to 112 ps before the
                ECO.
C2    serious   The flow repaired hold against one functional SDC,  Repair after the tree and at global route     the ECO's own measurement of the routed top
                so every test-mode hold miss fell to the ECO,       times func, shift and capture at both         before it (pins to pad)
                which padded 61 pins.                               corners at once.
C3    minor     ``test_shift_clock`` left through a hold delay      A clock buffer sized for the port, held from  port-register clocks (own check), sign-off
                cell that repair had shrunk, 116 ps behind the      repair, fed from the core tree net that       output hold at ``test_scan_out``
                registers at SS; output hold at the scan ports      brings the port within 10 ps of the
                passed by 0.7 ps.                                   registers' mean arrival.
C4    serious   ``readout_tready`` (450 ps outside and 170 um of    Every arriving beat is written into the ring  workload, readout and mutant runs; sign-off
                wire) reached the enables of the ring's and the     entry at the write pointer, and the ready     setup at SS
                output register's clock gates, which the wide       selects at the output register's data input
                gated trees clock about 250 ps early: +8.1 ps at    while its gate opens on any beat on offer.
                sign-off, and -138 ps once the ring no longer
                waited on the ready.
G1    serious   The port stage's output multiplexer has one read    The planned stage holds the read pointer in   none: the stage was not adopted, since the top
                pointer driving 257 selects: the fan-out tree and   16 equal registers, each selecting 16 or 17   closed at the grade met ``readout_tready``
                the multiplexer add about 110 ps to the output      bits, so the select net is short.             by 22.3 ps with the flow alone
                path, which had about 90 ps to spare at 909 ps.
G2    serious   The bench ties ``clk_ingest`` and ``clk_test`` to   ``+period_ns`` sets ``clk_core`` alone, and   sign-off's bench items clock/clk_ingest and
                ``clk_core``'s period, so the grade's bench check   the bench runs ``clk_ingest`` at 1.333 ns     clock/clk_test and its power check's periods
                fails on both clocks and the workload offers 3.0    and ``clk_test`` at 2.5 ns at every grade     at ``tarbert_rib-1100mhz``; at 1.0 GHz every
                points per cycle instead of 2.727.                  (5bac4c4).                                    run's log unchanged (``runs/bench_clocks.rst``)
G3    minor     The plan named hold at SS and FF, and the grade     Sign-off times hold at SS, TT and FF in       sign-off slack items hold/MODE/TT at both
                asks for TT too.                                    every mode; flat timing adds the typical      grades; flat timing at TT
                                                                    corner.
G4    minor     The 70/30 split of partition port paths is not      The split stands and is shown by the runs:    sign-off of both levels at the grade, flat
                shown: flat timing left 10.9 ps for the worst       each level's port paths at its budget, and    timing's boundary columns
                boundary path, and a partition side of 250 ps       flat timing across the boundaries.
                would miss its 242 ps.
G5    minor     The partition's outline is frozen at 54% and the    The netlist stays the 1.0 ns one; repair      floorplan check of the routed partition
                plan gave no area figure for the grade.             swaps thresholds, which costs no area; the    (utilization), SLVT share (own check)
                                                                    routed utilization is measured.
G6    minor     The plan's outline table gave the partition         The table gives the frozen outline, 152.064   none needed (text)
                151.632 um wide, the sizes 152.064 um.              by 142.584 um, which the top's floorplan
                                                                    reads from the partition's LEF.
G7    minor     Shift IR used 0.1 mW a SRAM, the grade's idle       Shift IR runs at 0.11 mW a SRAM at both       shift IR (own check)
                figure is 0.11 mW.                                  grades.
E1    serious   A sphere around the origin misses body points       The cut is by footprint: -250 <= x <= 250     body (``+test=geometry +case=body``): every
                inside the rows: a bumper edge at (240, 60, 40) cm  and -100 <= y <= 100 cm of the vehicle        side's bound and the next centimetre outside
                has a range of 250.6 cm and lands in row 61, so a   frame, bounds included, whatever z, on the    at four places and the four corners under
                near-range cut keeps it.                            rounded row sums in the transform's stage 4.  each lane's transform, the bumper edge,
                                                                                                                  kerbs and steps just outside, each in a cell
                                                                                                                  of its own, and body points in mid-traffic
                                                                                                                  with tvalid high; the model's check_body_cut
E2    serious   The workload gives the figure, the power and the    The workload case stays release 1.1's byte    the copy's generator (no workload point in
                IR drop. A workload point in the footprint would    for byte, and no point of it lies in the      the footprint), the landing check's
                change its images and activity, and release 1.2's   footprint under the patched model.            comparison of the copy's released cases with
                figures would no longer compare with release                                                      ``tests/cases``; workload: 2.664 points per
                1.1's.                                                                                            cycle at both grades
E3    serious   A marker does not load the row sums, so the body    The body term is masked by the marker flag,   body_markers (``+test=markers
                term reads the last point's coordinates. After a    as the saturation is, so a marker is never    +case=body_markers``): every frame of every
                body point an unmasked term drops or counts the     cut or counted.                               lane ends on a body point, alone or before a
                marker: two frames merge, or the counter is one                                                   zero, outside-the-rows, saturated or
                high.                                                                                             saturated body point; body, frames 1 to 4;
                                                                                                                  the comparisons that fail on a cut or
                                                                                                                  counted marker in ``runs/eco1.rst``
E4    serious   The specification lists the drop reasons of status  The interface specification (Point            the ECO's bench runs, body and body_markers
                selects 0 to 3 without the cut, so release 1.2's    arithmetic, Status counters) and the design
                counters would contradict it.                       specification (Release 1.2) state the rule
                                                                    among the reasons, and that releases 1.0 and
                                                                    1.1 lack it.
E5    minor     The released geometry case's 100 cm point (lane 1,  Every released case was checked against the   geometry and shift on the copy; the copy's
                aimed at column 7, row 20) lies in the footprint,   patched model. Geometry alone changes, and    generator (every other case's points in the
                so release 1.2 fails geometry and the shift run     the copy replaces it: its shortest range is   footprint are dropped for another reason
                that replays it.                                    110 cm side-on, its counters are release      too); body sends the 100 cm point, dropped;
                                                                    1.1's.                                        ``runs/eco1.rst``
E6    minor     A point both in the body and outside the rows, or   The body term ORs into the drop flag that     body, frame 1: per lane five points with a
                saturated, could be counted twice.                  the saturation sets, and later reasons into   second or third reason (above and below the
                                                                    the same flag, so a point counts once.        rows, a saturated height, a zero point
                                                                                                                  mounted in the footprint, beyond the longest
                                                                                                                  range), counters exact; status, lane 2; the
                                                                                                                  model's check_body_cut
E7    minor     A cut at the quantizer would change the cones of    The cut sets the transform's existing drop    rib_partition-eco1's frozen check and its
                46 registers (item valid, the item registers        flag, so the cone of one register (the        goal cells_added at most 80: 35 gates added,
                behind their gate, the 16-bit counter), about 80    flag's stage 4 bit) changes.                  7 removed, none moved or resized
                cells on paths closed at 909 ps.
E8    minor     The plan gave the top's configurations a [frozen]   The top has no ECO of its own, so its         make eco1-compare-lef and make eco1-compare-
                table against release 1.1's database, which the     configurations carry no [frozen] table and    views (runs/eco1.rst, Views and the top);
                ECO leaves as released byte for byte, so the table  no goals read from one. What changes at the   tarbert_rib-eco1 sign-off on the new views
                compares the layout with itself; sign-off refuses   top is the partition's GDS and views: the     at both grades; make eco1-compare-top-def,
                it ("frozen.start is the final layout itself").     patched partition's LEF equals the released   the build's confirmation that the top's DEF
                                                                    one, and its views' port arcs are compared    is the released one
                                                                    with the released views.
E9    minor     The routed partition is filled, so placing new      Fill cells are taken out only where the new   rib_partition-eco1's frozen check at both
                cells removes fill cells, which the frozen          gates go, and the gaps are filled again       grades; placement and routing checks after
                placement entry would count as removed start        after the edit. The runs showed that the      the refill
                cells.                                              frozen check counts no fill cell (a
                                                                    configuration listing FILLER_* under except
                                                                    failed on an entry that matched no change),
                                                                    so only the seven swept gates are listed
                                                                    under except.
E10   minor     Placing the new cells before sweeping the dead      The stage removes the old cone and sweeps     the ECO stage's log
                gates leaves the freed sites unused.                its dead gates first, then places the new     (build/eco1/rib_partition/edit.log): 7 gates
                                                                    gates.                                        removed, then 35 placed
E11   minor     Patching the locked bench or release 1.1's cases    Only the RTL, the model and the case          the lock check of every ``-eco1`` sign-off
                would leave release 1.1 without the bench and       generator are patched, in a copy; the locked  (0 of 68 locked files changed), release
                cases it was signed off with.                       bench reads the copy's cases through          1.1's ``make ci`` steps on ``tests/cases``
                                                                    ``+cases`` and ``+case``.
F1    serious   An ingest reset falling in the clk_core cycle in    Each domain makes a clocked copy of the       make reset-paths on the top's netlist (1,018
                which lane sync forwards a marker reached lane      ingest reset, a two-flop synchronizer behind  registers and gates reached on release
                sync's frame number, link registers and counters    the asynchronous one, and the logic that the  1.2's, none beyond the allowed six now); the
                through the FIFO's flush term at different times,   reset does not clear resets from it. The      crossing check does not follow asynchronous
                and none of them is cleared by that reset: E could  asynchronous copies close the tready ports    clears
                move on while the link did not take the marker, so  alone.
                the lane stayed one frame late until the next core
                reset. The write side's pointer had the same path.
F2    serious   Four phase-locked lidars at full rate aimed at one  Each bank takes the point of the first        phase_locked: at least 2.4 points per cycle;
                partition, with four points of a firing in a row    requesting input in an order of the inputs    the queue study at depths 2 to 8
                                                                    that holds for 16 cycles, with a bound on
                                                                    every wait (Crossbar items, and F8).
                on one bank, gave 1.62 points per cycle at depth 3
                and 1.26 at depth 8: round robin from the input
                after the last winner kept the waiting inputs in
                step from bank to bank.
F3    minor     After a core reset shorter than a cycle             Both are reset.                               status: status_count 0 after short core
                status_count showed a count from before it for                                                    resets at every partition select
                three edges: the partition's counter output
                registers and the status register were not reset.
F4    minor     readout_tvalid stayed high from the core reset's    The readout port has its own copy of the      every run: the readout sink requires tvalid
                assertion to the next edge, at which a beat of the  core reset, which drops tvalid at the         low from the assertion
                abandoned image was transferred.                    assertion.
F5    minor     A core reset of 20 ps to 5 ns between a readout's   The look-back is a history register that the  core_reset: core resets between the first
                first index and its first beat fired the design     reset clears; the shift clock generator's     index and the first beat
                assertion on the first beat after the release,      check waits three edges after a reset.
                since its look-back reached across the reset.
F6    serious   After an ingest reset pulse that held no            The ingest side's clocked copy of the         ingest_pulse: pulses shorter than a
                clk_ingest edge, every tready rose again at the     ingest reset also holds tready low.           clk_ingest period at several offsets and
                second edge and fell at the third, and the beat                                                   lengths, tready against the lower bound of
                taken at the third was cleared with the input                                                     First transfer after a reset, exact images
                register: the asynchronous copy was released                                                      and counters after each
                before the clocked copy had cleared tready_q.
F7    serious   Three four-block lidars and one ascending lidar     The inputs that have had fewer points taken   turning: at least 2.4 points per cycle; the
                turning together from one partition gave 2.24       in the frame come first (F8).                 queue study's turning patterns at depths 2
                points per cycle: each bank took the point of the                                                 to 8
                lowest-numbered input, so the ascending lidar lost
                every contested grant and sent the rest of each
                frame alone.
F8    serious   Four lidars of mixed orders aimed at one partition  Every 16 cycles the four inputs are put in    lagging: the reported case at several start
                at free phases gave 2.03 points per cycle: first    order of points taken in the frame, fewest    phases, at least 2.4 points per cycle; the
                place was chosen every 8 cycles among inputs whose  first, and each bank takes the point of the   queue study's aimed patterns with the orders
                point was not taken in that cycle, and the lidar    first requesting input in that order. An      drawn for each input, at depths 2 to 8
                that fell behind settled into being taken in every  input that holds no point is raised to the
                cycle of the choice, so it never got first place.   lowest count among those that hold one.
====  ========  ==================================================  ============================================  ============================================

E8 and E9 were corrected after the ECO's runs. The plan had still given the top a [frozen] table against
release 1.1's database, which is E8's own case: the ECO leaves that database as released, and sign-off
refuses the table. The refusal is right, so the top's configurations carry no [frozen] table and no
goals read from one. The frozen check of the partition counts no fill cell, so E9's fix lists only the
swept gates.
