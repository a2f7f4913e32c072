Release 1.4: two faults in release 1.3's fixes
==============================================

Release 1.3 (f356fc9) had two faults in its own fixes, each worked through a concrete case at the ports.
After an ingest reset pulse that held no ``clk_ingest`` edge, every ``tready`` opened again for one
cycle and the beat it took was lost (F6). Three lidars firing four-block order and one firing ascending
order, turning together from one partition, sustained 2.24 points per cycle (F7). They are rows F6 and F7
of the design review. Release 1.4 mends both in the RTL and lays both levels out anew.

Causes and fixes
----------------

F6. ``tready`` was ``tready_q`` gated by the core reset's copy and the ingest reset's asynchronous copy.
``tready_q``, the flush state and the input register reset from the clocked copy, two flops behind the
asynchronous one. After a pulse that held no edge, the asynchronous copy rose at the second
``clk_ingest`` edge, and the clocked copy fell there and first cleared the registers at the third, so
the port showed the old ``tready_q`` for one cycle and the beat taken at the third edge was cleared with
the input register. The clocked copy now gates ``tready`` as well (``rib_ingest``, e81cff2), so the
port stays closed until the registers behind it are reset and the flush handshake has run. The other
ports were checked for the same pattern: the readout port's copy of the core reset and the core copy
that resets the registers behind it are both asserted at once and released no earlier than the second
``clk_core`` edge, so the registers are cleared at the first edge before the port can open, and the
ingest ports' core-reset gate and the registers behind it take the same copy.

F7. Each bank took the point of the lowest-numbered requesting input. Lidars 1 and 2 held their banks
for runs of four, and lidar 3, whose next point is on another bank each time, lost every grant that it
contested, fell behind in every frame and sent the rest of each frame alone at 0.75 points per cycle
while the other lanes stood at their markers. Every 8 cycles first place now passes to the input with
the fewest points taken in the frame among those whose point was not taken in that cycle, and each bank
takes the point of the input in first place, else of the lowest-numbered one, with the wait bound as
before (``rib_bank_switch``, 4eaebd0 and c163034; *Tarbert-RIB interface specification*, Crossbar items).
The counts are 12 bits and are halved together when one would overflow.

Choosing the arbitration
------------------------

The rules were compared in the queue study's cycle model with the turning replay framed as the bench
runs it (three frames of 32 firings, each from empty queues), over the arrangements of four-block,
pairs and ascending lidars from the same azimuths, 24 draws of random orders and azimuths with one
owner, 24 draws with each lidar turning at its own rate, and the study's other patterns. Those
variants were run in a scratch copy of the study and are not kept, so their figures cannot be rebuilt
from the repository.

=======================================  ============  ==========  ===============  ============================
rule, depth 3                            turning       rates       aimed, three     aimed, four-block
                                         together      (24 draws)  orders, random   phase-locked
=======================================  ============  ==========  ===============  ============================
lowest number, bounded wait (1.3)        2.201         2.082       2.997            2.995
priority once 16 to 128 points behind    2.261-2.475   not run     2.997            2.995
round robin after the winner (1.2)       3.000 (a)     not run     not run          2.739 (1.231 at depth 8)
first place rotating every 64 cycles     2.519         2.666       2.047            2.995
first place to fewest taken, every 16    2.661         2.713       2.932            2.995
first place to fewest taken, every 8     2.970         2.863       2.985            2.995
=======================================  ============  ==========  ===============  ============================

(a) the arrangement of the fault report alone.

Priority by count alone did not help, since the lagging lidar still waited for a place in bank queues
that the others kept full. First place, which the others then wait behind, did. A period of one cycle
fell to 1.231 on phase-locked four-block lidars at depth 8, since first place moved with every take and
the lidars stayed in step. The rule in the last row chose first place among inputs whose buffer still
held a point after the cycle's takes. In the RTL it became the inputs whose point was not taken (c163034),
after the first RTL choice among all inputs that held a point (4eaebd0) gave 2.577 in the model: an
input that was moving freely could hold first place while a blocked one fell behind.

Tests
-----

Each fault has a test that fails on release 1.3's RTL (ac8da32) and passes on release 1.4's. The bench
was run from 2e07371 with ``rtl/`` replaced by ac8da32's (sign-off's bench, 1.0 GHz):

=====  =============================================  =====================================================
fault  test                                           on release 1.3
=====  =============================================  =====================================================
F6     ingest_reset run, after its two cases: eight   ``ingest0_tready rose 1.496 ns after the later reset
       ingest resets shorter than a ``clk_ingest``    release, not more than 9 clk_core plus 3 clk_ingest
       period at several offsets and lengths, every   cycles after it``, 45 errors
       lane offering a beat through each; tready
       against the lower bound of First transfer
       after a reset, every held beat taken in the
       first tready cycle, exact frames and counters
       (case ingest_pulse)
F7     phase_locked run, after its bank wait cases:   ``turning rate 2.261 points per core cycle is below
       three four-block lidars and one ascending      2.4``
       lidar turning together, at least 2.4 points
       per cycle with exact frames (case turning)
=====  =============================================  =====================================================

Sign-off takes at most 12 bench runs, so both cases are replayed inside existing runs. A rate replay
after others in one run is measured from its own first point beat. The bank wait cases were built on
the rule by input number: their waiting lane, with the fewest points, now gets first place and is no
longer held back by the flood, so their check could not run. They were regenerated with a lead-in of
1600 points on the partition's other banks, which keeps the waiting lane ahead in count and out of
first place (8e7a2a0, ebc4433). The window, the bound arithmetic and the minimum of 90 are unchanged;
the window now opens only once the lead-in and a FIFO's worth of entries have been sent. Each waiting
lane transfers 187 point beats in the window at both grades. The faults of the two survivors of
release 1.3's first draw (the grant term and the passed term) and ``urgent`` stuck at 0, made in a
scratch copy in partition 0 alone, fail bank_wait_partition0; made in every partition, they fail
bank_wait as well. On release 1.3's RTL the regenerated cases pass.

The bench was later given two more replays in the phase_locked run for the partition's mutant draw
(ce7b3db, after the release run, below): bank_wait_bank0 floods bank 0 of partition 0 with lane 3
waiting, and aimed_mixed sends the four lidars of mixed orders into partition 0's columns alone, at
least 2.4 points per cycle. Both pass on the RTL of 2e07371 at both grades (187 beats; 2.576 and 2.713
points per cycle).

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 2e07371, with an empty build
folder, under an empty environment, on 15 cores, from 10:50 to 13:56 (186 minutes, beside the landing
check and bench runs). It exited 0. The layout of both levels took about 20 minutes. The top's setup
ECO at the grade found no endpoint under its 20 ps target (30.1 ps after routing) and moved no
clock.

======================  ===========  ==========  =========  ===========  ========  ========
configuration           verdict      setup (SS)  hold       power        IR        mutants
======================  ===========  ==========  =========  ===========  ========  ========
rib_partition           PASS, 28     +49.0 ps    +2.3 ps    26.03 mW     0.112%    27/30, 19/20
rib_partition-1100mhz   PASS, 28     +21.0 ps    +2.3 ps    28.19 mW     0.123%    28/30, 19/20
tarbert_rib             PASS, 29     +119.1 ps   +6.0 ps    115.76 mW    1.565%    30/30, 18/20
tarbert_rib-1100mhz     PASS, 29     +28.1 ps    +6.0 ps    125.38 mW    1.695%    30/30, 18/20
======================  ===========  ==========  =========  ===========  ========  ========

Power and IR rest on typical-only memory views and are estimates. Every own check passed: flat timing
(+117.1 ps at 1.0 GHz and +26.1 ps at the grade, hold +6.0 ps at FF), SLVT shares 17.53% and 12.33%,
hold-buffer shares 2.34% and 2.90%, shift IR 0.109% and 0.667%, port clocks, scan shift through all 36
chains, both floorplan checks, the four-state check and reset paths. The figures are in
``runs/signoff.csv``. The partition synthesizes to 31,740 cells in sign-off's count, 389 more than at
release 1.3, and the top to 15,211.

``make release`` then ran in the same build from 13:57 to 16:48, beside the landing check. It gave
SIGNOFF PASS under ``--release`` at all four configurations: 29 checks at ``rib_partition`` and
``rib_partition-1100mhz`` and 30 at ``tarbert_rib`` and ``tarbert_rib-1100mhz``, the record check
among them comparing each run's figures with ``runs/signoff.csv``.

Surviving mutants
-----------------

The record run's draws leave these mutants uncaught; every bar passed.

===========  ======================================================  ==========================================
mutant       fault                                                   status
===========  ======================================================  ==========================================
27 (P)       bank 0, input 0 ignores an urgent input                 caught by bank_wait_bank0 (ce7b3db)
1 (P, 1.0)   bank 0, input 2 ignores an urgent input                 caught by bank_wait_bank0 (ce7b3db)
30 (P)       input 3 loses its claim to first place while input 0    not caught: no image and no bounded rate
             waits with more points taken                            changes (aimed_mixed 2.576 under it)
103 (P, c)   first place among all inputs that hold a point          not caught: aimed_mixed 3.088 under it
90, 107      a bit of the halved point counts of partitions 3 and 2  not caught: no replay takes 4096 points
(T, c)                                                               of one input into one partition in a
                                                                     frame, and the halving changes no image
===========  ======================================================  ==========================================

P marks the partition's draw, T the top's, c a control mutant. With bank_wait_bank0 and aimed_mixed the
partition's mutant check, run alone at 1.0 GHz on the record run's netlist, caught 29 of 30 and 19 of
20 (survivors 30 and 103). The other sign-off checks were not run again with the two replays. The fault
that sets every clear of ``lower_count`` (first place always to the lowest-numbered waiting input, the
rule of release 1.3) fails aimed_mixed at 1.817 and 1.657 points per cycle; the draw's mutant 30 is
narrower. A scratch bench that ran two rate replays back to back printed ``ingestN_tready is 1 while
a reset is asserted`` at 1.1 GHz, and its log was not kept. A later scratch run of five rate replays
in one run (aimed_mixed, turning, phase_locked, aimed_mixed, aimed_mixed), each after the sources were
rewound, passed at both grades without it; without the rewind the second replay stalled until the
watchdog, which is the bench's use and not the design's. The same five replays put aimed_mixed at
2.526 to 2.784 points per cycle at 1.0 GHz and 2.608 to 2.688 at the grade, so its figure moves with
the clock phase at which a replay starts.

Not run
-------

``make reports`` was not run in the release run's build. The aimed draws of the cycle model, in which 23 of about 1,000 patterns fell
below 2.4 under the present rule, were not replayed on the RTL beyond two of them (2.574 and 2.603).
