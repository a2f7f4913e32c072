# the stages after placement read the placed partition's settings, then these
include $(dir $(DESIGN_CONFIG))config.mk

# clock tree
# The trunk runs on M5 and M6 (19 and 12 ohm/um, against the platform's
# 51 for clock wires), with leaves of at most 16 registers within 16 um.
# Skew is bounded at 25 ps, half of what sign-off allows around the mean at
# port registers, and register pin slew at 45 ps at SS, under the 60 ps
# limit at typical.
export MIN_CLK_ROUTING_LAYER = M5
export CLOCK_SKEW_LIMIT = 25
export CLOCK_SINK_SLEW = 45
export CTS_ARGS = -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx16f_ASAP7_75t_R -sink_clustering_size 16 -sink_clustering_max_diameter 16 $(TREE_TOOL_ARGS)
export PRE_CTS_TCL = $(DESIGN_DIR)/../common/clock_tree_prepare.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../common/clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
include $(dir $(DESIGN_CONFIG))../../tools/layout.mk

# banks
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R

# hold is repaired to 15 ps from the tree on: sign-off read hold 5 ps under
# the flow's margin at FF, and flat timing at the top reads hold inside a
# block 4 to 6 ps worse than the block alone
export HOLD_SLACK_MARGIN = 15

# hold once more on the routed wires, against the constraints read again from them
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/detail_route_finish.tcl
export ROUTED_REPAIR_SCRIPT = $(DESIGN_DIR)/../../tools/routed_repair.tcl
export ROUTED_HOLD_MARGIN = 5
export ROUTED_SDC = $(DESIGN_DIR)/../../constraints/rib_partition/flow.sdc

# port buffers and a design repair with test_mode free, ahead of global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_prepare.tcl
export PORT_BUFFER = BUFx2_ASAP7_75t_R
