# clock tree: roots at the clock muxes and at clk_test for the shift clock generator; trunks on M5 and
# above, BUFx12f below a BUFx24 root, leaves of at most 16 registers within 20 um, skew bounded at the
# 30 ps that sign-off allows at port registers, and register pin slew at 60 ps
export MIN_CLK_ROUTING_LAYER = M5
export CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CLOCK_SKEW_LIMIT = 30
export CLOCK_SINK_SLEW = 60
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_R -root_buf BUFx24_ASAP7_75t_R \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 $(TREE_TOOL_ARGS)
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# the level's own scan chains, reordered along the tree's leaves once it is built
export SCAN_CHAINS = 4

# the FIFOs join the register tree after it is built, each through a buffer of its own
export FIFO_MASTER = fakeregfile_128x64
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R

# the tester's clock is forwarded from the register tree beside its port, through the smallest of these
# buffers that meets the register pins' slew, fed from a core tree net within reach of the gate
export TESTER_CLOCK_GATE = u_tester_clock.u_gate
export TESTER_CLOCK_PIN = A
export TESTER_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export TESTER_CLOCK_REACH = 30

# the ingest tree is delayed at its root by at most so many buffers to meet the core tree in test modes
export TREE_BALANCE_CELLS = 10

# lockup latch where a scan chain passes between the two trees, open while its clock is low
export SCAN_LOCKUP_LATCH = DLLx1_ASAP7_75t_R

# repair after the tree and at global route works on the test modes too
export TEST_MODE_SDC_FILES = $(DESIGN_DIR)/../../constraints/tarbert_rib/shift.sdc $(DESIGN_DIR)/../../constraints/tarbert_rib/capture.sdc

# the flow's hold repair reads the partitions' views, which may be a few ps kinder than flat timing
export HOLD_SLACK_MARGIN = 5

# global route: the layers' shares kept back and the clock layers are set just before it
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_prepare.tcl
export SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# Repair at global route keeps 20% of each slew limit in hand, since the routed wires in the lanes beside
# the keep-out came out up to 9% over the 320 ps limit without it. The hook passes it on to that step alone.
export GLOBAL_ROUTE_SLEW_MARGIN = 20

# antennas are repaired after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# final report: resistance of the top power layers
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_prepare.tcl

# the kit's FIFO and bank views have no layout, the partitions' from their own routed GDS
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PARTITION_GDS)

# the tree builder's own options for the limits above
include $(dir $(DESIGN_CONFIG))../../tools/layout.mk
