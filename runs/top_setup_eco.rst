Top setup ECO at the 1.1 GHz grade
===================================

Release 1.3's routed top missed setup at the grade by 17.9 ps at sign-off, on one endpoint of 13,343
(``tarbert_rib-1100mhz``, release run at dc4d55d). The path runs from ``readout_tready`` at the east
edge through five port buffers (121 ps for about 220 um to the spine), the readout unit's count
update, which synthesis built as a chain of three ``FAx1``, and into ``u_readout.count_q[2]``. Its
input budget counts from a reference register at 464 ps, late, while ``count_q`` is captured at
378 ps, early. The layout's repair after the clock tree ended at -44.5 ps with 131 endpoints short, and
at global route at -45.2 ps with 199. The flow's final report read -8.5 ps on the routed layout.

The routed top now goes through a setup ECO against ``constraints/tarbert_rib/func-1100mhz.sdc``
before its hold ECO (``make eco-top-setup``, ``flow/tarbert_rib/eco_setup.tcl``). One layout serves
both grades, and the grade's budgets are the tighter.

Stage
-----

The stage reads the routed database (``5_route.odb``) with the slow and fast views, takes the fill
out, and works on extracted wires:

#. The router's repair on routed wires (``tools/routed_repair.tcl``) sizes and buffers toward a 20 ps
   setup target with a 5 ps hold margin, routing and extracting again after each round and taking back
   a round that gains too little.
#. Registers still under the target, with the other bits of the same register on the same leaf net,
   take their clock from a ``BUFx2`` of their own. A leaf's registers move only if each has 35 ps of
   room on the paths that start at it and, for a port register, within 5% of the period less 10 ps
   of the port registers' mean clock arrival. Hold between registers that move together is unchanged.
#. After routing, each move is checked against 35 ps and each moved register's hold against the 5 ps
   margin. Either failure stops the stage. The fill then goes back.

The hold ECO (`Top timing ECO <top_eco.rst>`_) starts from this database, and its functional table is
now read at the grade.

Results
-------

The stage was run on a copy of the release run's build (``/work/clean21``), with the ECO of 535de0b,
and ``make layout-top`` took it through the hold ECO, the final report and the hand-off. Its log::

  [INFO FLW-0952] routed: 7 endpoints under 20 ps of setup
  [INFO FLW-0953]   u_readout.count_q[2]$_DFF_P_/D                                  -8.4 ps
  [INFO RSZ-0051] Resized 10 instances: 4 up, 0 up match, 4 down, 2 VT
  [INFO RSZ-0032] Inserted 34 hold buffers.
  [INFO RCX-0911] Round 1 kept: setup slack 4.651, total 0.000, hold slack 7.162, pins at or over limits 0.
  [INFO FLW-0958] round 1: clkbuf_skew_09343 ahead of 3 registers of clknet_leaf_83__2302_
  [INFO FLW-0958] round 1: clkbuf_skew_19344 ahead of 2 registers of clknet_leaf_80__2302_
  [INFO FLW-0958] round 1: clkbuf_skew_29345 ahead of 4 registers of clknet_leaf_79__2302_
  [INFO FLW-0959]   u_readout.count_q[2]$_DFF_P_ clock 30.2 ps later
  [INFO FLW-0952] final: 0 endpoints under 20 ps of setup

The registers moved are ``u_readout.count_q[0..2]`` and ``u_readout.write_select_q[0..5]``, each 26.7
to 32.0 ps later at SS. The hold ECO then removed 63 scan input hold cells and padded nothing, as it did
on the release layout.

Sign-off's slack, electrical and clocks checks on the result (``--only``, so no verdict):

=================================  ======  ===================  ===================
item                               corner  release 1.3          after the ECO
=================================  ======  ===================  ===================
setup, grade                       SS      -17.9 ps             +15.9 ps
setup, grade                       TT      +102.5 ps            +117.4 ps
setup, grade                       FF      +169.3 ps            +174.3 ps
setup, 1.0 GHz                     SS      +73.1 ps             +106.9 ps
hold, both grades                  FF      +6.2 ps              +7.1 ps
port skew, ``clk_core``, grade     SS      13.9 ps              23.8 ps (of 45.5)
electrical, both grades                    pass                 pass
=================================  ======  ===================  ===================

The worst setup path at the grade is now ``readout_tready`` to ``u_readout.out_data_q[148]``, the
multiplexer selects of the port register, which the routed repair took from +8.8 ps. The widest port
register is ``u_readout.write_select_q[5]``, 23.8 ps after the mean. The router's timer read the worst
path 6 ps better than sign-off before the ECO (-11.9 against -17.9 ps on the final layout), so its
20 ps target leaves about 14 ps at sign-off.

Tries that gained less
----------------------

On the same routed database the router's repair alone ended at +4.7 ps. With a higher price of area
for period and more rounds it ended at +4.4 ps, and its clock tree repair with 30 ps of useful skew
moved no register (+4.7 ps).

Bad inputs
----------

==========================================  ==================================================================
input                                       result
==========================================  ==================================================================
``ECO_SKEW_STEP=20``                        ``[ERROR FLW-0960] u_readout.count_q[0]$_DFF_P_ clock moved by
                                            30.5 ps, over the 20.0 ps its room was judged by``, exit 1
``ECO_ROUTED_REPAIR`` unset                 ``[ERROR FLW-0950] ECO_ROUTED_REPAIR is not set``, exit 1
==========================================  ==================================================================

Not checked
-----------

These figures are from ``--only`` runs on the copy. The clean build of the release carries the full
sign-off of the layout that this stage makes (`Release 1.3 <release_1_3.rst>`_). The room on a moved
register's paths and from the mean is read at the slow corner only; the fast corner's shift is smaller
and its hold is read after the move.
