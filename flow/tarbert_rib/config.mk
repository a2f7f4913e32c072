export PLATFORM = asap7
export DESIGN_NAME = tarbert_rib
export DESIGN_NICKNAME = tarbert_rib

# netlist from synthesis, constraints of the level
export SYNTH_NETLIST_FILES = $(WORK_HOME)/1_synth.v
export SDC_FILE ?= $(DESIGN_DIR)/../../constraints/tarbert_rib/flow.sdc

# the partition's abstract and timing views
export PARTITION_VIEWS ?= $(DESIGN_DIR)/../../build/rib_partition

# three thresholds; RVT first gives taps, ties and hold buffers
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_VIEWS)/rib_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_VIEWS)/rib_partition_fast.lib

# ingest FIFOs and partitions
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_VIEWS)/rib_partition.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_VIEWS)/rib_partition_slow.lib

# the platform sets this list after the design, so it takes override; DFFHQx4
# and DFFLQx4 have no scan twin
# The weak xp cells stay barred but for the HB delay cells, which give hold repair three times the delay
# of a BUFx2 for 1.4 times its area; with buffers alone hold took 12.5% of the cell area at global route.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# floorplan: outline from the partition, then partitions, FIFOs, keep-out and pins
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/die.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# scan: the shift clock generator runs on clk_test, and the partitions' scan data passes through the
# retiming registers in every shift cycle, so both stay out of the top's chains
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_swap.tcl
export SCAN_EXCLUDE = u_shift_clock.* u_scan_retime.*
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl

# routing layers: the top routes to M7, with M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/dont_use.tcl
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100

# the level's own constraints, which the steps after the floorplan no longer name
export LEVEL_SDC_FILE = $(SDC_FILE)

# checks that stop the flow after placement and repair
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/place_checks.tcl

# clock tree, routing and finish; only the later stages read these settings
include $(dir $(DESIGN_CONFIG))route.mk
