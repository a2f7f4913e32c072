export PLATFORM = asap7
export DESIGN_NAME = rib_partition
export DESIGN_NICKNAME = rib_partition

# netlist from synthesis, constraints of the level
export SYNTH_NETLIST_FILES = $(WORK_HOME)/1_synth.v
export SDC_FILE ?= $(DESIGN_DIR)/../../constraints/rib_partition/flow.sdc

# three thresholds; RVT first gives taps, ties and hold buffers
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# the typical corner only for the timing view that sign-off reads there
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# the platform sets this list after the design, so it takes override; DFFHQx4
# and DFFLQx4 have no scan twin, and the clock gates stay free to be sized,
# since the RTL's ICGx1 drove each gated branch through 120 ps
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# routing layers: the block ends at M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/dont_use.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# the level's own constraints, which the steps after the floorplan no longer name
export LEVEL_SDC_FILE = $(SDC_FILE)

# checks that stop the flow after placement and repair
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/place_checks.tcl

# clock tree: the trunk on M5 and M6, BUFx12f below a BUFx24 root, leaves of
# at most 16 registers within 20 um for the clock slew limit of 60 ps, and skew
# bounded at the 30 ps that sign-off allows at port registers; the banks join
# the register tree after it is built, and timing is repaired against the
# tree's port budgets
export MIN_CLK_ROUTING_LAYER = M5
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_R -root_buf BUFx24_ASAP7_75t_R \
  -max_skew 30 -sink_clustering_size 16 -sink_clustering_max_diameter 20
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export PRE_CTS_TCL = $(DESIGN_DIR)/../common/clock_tree_prepare.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../common/clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# hold inside the block reads some 5 ps worse in the top's flat timing
export HOLD_SLACK_MARGIN = 6

# setup is repaired to a margin of 15 ps, towards 10 ps at sign-off at the grade
export SETUP_SLACK_MARGIN = 15
