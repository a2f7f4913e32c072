The 1.1 GHz grade: causes
=========================

Before any change, the release 1.0 layouts (commit 2d4c8ea, the layouts of the clean sign-off run) were
timed with ``clk_core`` at 909 ps: sign-off's timing group alone with the grade's configurations
(``-D grade=-1100mhz --only timing``), flat timing of the whole chip in the mode ``func-1100mhz``, and
``scripts/profile/failing_paths.tcl`` with ``scripts/profile/classes.py`` for the profile by class. The
profile reads the flow's final database with sign-off's slow-corner SPEF and the grade's sign-off SDC.

Sign-off's timing group
-----------------------

==================  ===========================================================================================
level               result at 909 ps (func, SS)
==================  ===========================================================================================
``rib_partition``   setup -68.0 ps, ``u_lane.u_azimuth.g_stage[0].x_q[2]`` to ``g_stage[1].x_q[23]``; 461 of
                    12,725 endpoints miss, -12.89 ns in all. Hold, shift and capture pass.
``tarbert_rib``     setup -19.4 ps, ``readout_tready`` to ``u_readout.out_data_q[106]``; 39 of 13,334
                    endpoints miss, -0.483 ns in all. ``min_period`` -73.4 ps at ``u_partition*/clk``: the
                    partition's view carries its own minimum period, 0.982 ns, from the paths above.
==================  ===========================================================================================

Flat timing (``func-1100mhz``): setup -68.03 ps and -51.83 ns at SS, all of it inside the four partitions;
hold +18.61 ps at SS and +6.86 ps at FF. The worst path across a partition boundary had +40.89 ps at SS
(partition 1's ``pin_buffer`` ready to a crossbar queue count), and the worst hold across one +53.12 ps
at FF.

Profile by class
----------------

Endpoints that miss setup at SS (counts under each level), worst slack and TNS in ps:

==================================  =========  =====  =========  ===  =====  ======
class                               partition  worst  TNS        top  worst  TNS
==================================  =========  =====  =========  ===  =====  ======
CORDIC stage logic                  359        -68.6  -10,993.6  0
transform multipliers               107        -65.7  -3,208.7   0
quantize                            6          -38.2  -131.4     0
decode and partition input ports    3          -3.1   -5.0       0
bank merge and SRAM pins            1          -26.1  -26.1      0
crossbar and VOQs                   0                            0
FIFO pins                           0                            0
readout                             0                            52   -21.3  -578.5
clock-gate enables                  0                            0
all                                 476        -68.6  -14,364.9  52   -21.3  -578.5
==================================  =========  =====  =========  ===  =====  ======

The profile counts more failing endpoints than sign-off (476 against 461, 52 against 39). It times the
flow's final database with sign-off's SPEF in the layout tool's timer; where the counts part was not looked
into, and the classes are read as shares.

Diagnosis
---------

- Partition: every failing endpoint is in the lane, and 466 of 476 in the CORDIC stages and the
  transform's multipliers. A CORDIC stage holds two micro-rotations, about 900 ps of logic at SS. The
  netlist was synthesized for 1.0 ns: 67% of its cells are RVT, 18% LVT and 15% SLVT, so the threshold
  mix has room under the 28% SLVT limit. This is a flow fix: the layout is closed at the grade, where
  repair can swap thresholds and size the lane's cells.
- Top: every failing endpoint is ``readout_tready`` into the readout port's data registers. The pin is on
  the east edge and the readout unit in the spine: 138 ps of buffered wire over 175 um, 78 ps of the
  ``out_free`` logic, 85 ps of fan-out to 257 multiplexer selects, the multiplexer, and a 34 ps hold
  buffer at the register's input, after 450 ps outside. The registers' clock comes 27 ps before the
  mean arrival at SS with the early derate, and they already arrive about 40 ps after the mean with the
  late one, so useful skew has no room inside the port-register window. The cause is the ready's path
  itself: an RTL fix (a registered ready), unless the flow closes it.

Trials
------

==============================================  ================================================================
trial (at 909 ps, sign-off's timing group)      result
==============================================  ================================================================
partition synthesized for 909 ps                33,911 cells and 4,692 um2 of cells (+5.2%); the outline script
                                                stopped it (FLW-804: 0.552 of the fixed core, over 0.55)
the same at high synthesis effort               32,271 cells, 0.544; laid out at 909 ps: setup +6.3 ps, hold
                                                +4.6 ps (FF)
partition synthesized for 1.0 ns, laid out at   30,943 cells as released; setup +9.4 ps, hold +4.4 ps; fails
909 ps                                          ``port_buffers`` at 2 ports
both, with repair margins of 15 ps (setup,      high effort: +18.3 ps, hold +1.4 ps (``test_scan_in[5]`` at FF);
and hold from the tree on)                      1.0 ns netlist: +21.2 ps, hold +5.8 ps, ``port_buffers`` at 1
                                                port (``pin2_data[24]``)
top laid out at 909 ps with the 1.0 GHz         setup -7.5 ps, ``readout_tready`` to ``u_readout.out_data_q[205]``,
partition views (3 threads, a trial only)       23 endpoints, -58.6 ps in all
==============================================  ================================================================

The partition keeps the 1.0 ns netlist and is laid out and repaired at the grade. Its port buffers were
lost to repair at global route, which had removed the buffer that placement put in and put logic on the
port: the port-buffer step now holds those buffers too. At the top the flow alone left the readout
port 7.5 ps short, so the port gets a registered ready (*Tarbert-RIB design specification*, section The
1.1 GHz grade).

The top laid out at the grade on the partition's grade views then met ``readout_tready`` by 22.3 ps at
sign-off (func SS; hold +7.4 ps at FF), with the flow alone. The registered-ready port stage was still
written once, on a side branch that did not land, to know its cost: it passed the bench (ten runs),
coverage (99.70% of lines, 98.92% of branches) and mutants (30 of 30, 20 of 20), and held its 16 pointer
copies through synthesis (15,283 cells against 15,137), but synthesis's estimate put its new output path
from the pointer copies to ``readout_tdata`` 22.7 ps short before repair. With the flow's result in hand,
the readout unit stays as released, and the stage stays a reviewed plan.
