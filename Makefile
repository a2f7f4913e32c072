include tools/tools.mk
-include model/model.mk
include flow/tarbert_rib/rules.mk
include ci.mk

# the included files bring rules of their own, so the default goal is named
.DEFAULT_GOAL := all

THREADS = 6

# The layout tools repeat a run exactly only at the same thread count, so each level's synthesis and
# layout keep the count that built its signed-off layout, whatever THREADS is.
PARTITION_THREADS = 6
TOP_THREADS = 8
# the own checks' scripts read the platform from the environment, so a build from an empty environment
# needs it exported
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all
all: place-partition abstract-partition

# sources, package first; the partition's own are those its design file lists
RTL_FILES = rtl/rib_pkg.sv $(filter-out rtl/rib_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PARTITION_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("designs/rib_partition.json"))["files"])')

# the kit's cell libraries of one corner at three thresholds
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libraries = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))

# a stage's stamp is rewritten only when the content of its inputs or its
# settings change, so that a stage is redone for that alone
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# partition: synthesis, floorplan, placement, repair and views
PARTITION = build/rib_partition
PARTITION_FLOW = flow/rib_partition
PARTITION_SDC = constraints/rib_partition/flow.sdc
# the partition is synthesized for 1.0 ns (see its synth.sdc) and laid out at the grade
PARTITION_SYNTH_SDC = constraints/rib_partition/synth.sdc
PARTITION_RESULTS = $(PARTITION)/results/asap7/rib_partition/base
PARTITION_LIBERTY = $(call corner_libraries,SS) $(ASAP7_LIB)/fakeram_256x64.lib
partition_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PARTITION_FLOW)/config.mk) WORK_HOME=$(abspath $(PARTITION)) \
  SDC_FILE=$(abspath $(PARTITION_SDC)) NUM_CORES=$(PARTITION_THREADS) OPENROAD_EXE=$(LAYOUT_EXE)

.PHONY: synth-partition floorplan-partition place-partition abstract-partition clean-partition
synth-partition: $(PARTITION)/1_synth.v
floorplan-partition: $(PARTITION_RESULTS)/2_floorplan.odb
place-partition: $(PARTITION)/3_place.def
abstract-partition: $(PARTITION)/rib_partition.lef

$(PARTITION)/stamps/synth: $(PARTITION_RTL_FILES) $(PARTITION_SYNTH_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTHESIS) $(SYNTH_DONT_USE) $(PARTITION_LIBERTY))

$(PARTITION)/1_synth.v: $(PARTITION)/stamps/synth
	LIBERTY="$(PARTITION_LIBERTY)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTHESIS) rib_partition $(PARTITION_THREADS) $(PARTITION_SYNTH_SDC) $@ $(PARTITION)/synth $(PARTITION_RTL_FILES) \
	  > $(PARTITION)/synth.log 2>&1
	cat $(PARTITION)/synth/summary.txt

$(PARTITION)/stamps/floorplan: $(PARTITION)/1_synth.v $(PARTITION_SDC) $(PARTITION_FLOW)/config.mk \
  $(PARTITION_FLOW)/outline.tcl $(PARTITION_FLOW)/floorplan.tcl $(PARTITION_FLOW)/tapcell.tcl \
  $(PARTITION_FLOW)/pdn.tcl flow/common/dont_use.tcl flow/common/scan_cells.tcl flow/common/scan_swap.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION)/stamps/floorplan
	$(partition_flow) do-yosys do-1_synth do-floorplan

$(PARTITION)/stamps/place: $(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_FLOW)/config.mk \
  flow/common/scan_cells.tcl flow/common/scan_stitch.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(PARTITION_RESULTS)/3_5_place_dp.odb: $(PARTITION)/stamps/place
	$(partition_flow) do-place

$(PARTITION)/stamps/repair: $(PARTITION_RESULTS)/3_5_place_dp.odb $(PARTITION_FLOW)/config.mk \
  flow/common/dont_use.tcl flow/common/place_checks.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(PARTITION_RESULTS)/3_6_place_repair_timing.odb: $(PARTITION)/stamps/repair
	$(partition_flow) do-3_6_place_repair_timing

# the placed layout as DEF, which other tools read
$(PARTITION)/3_place.def: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb
	$(partition_flow) 3_6_place_repair_timing.odb.def
	cp $(PARTITION_RESULTS)/3_6_place_repair_timing.odb.def $@

# stages after placement read route.mk, which takes in the placed
# partition's settings, so that their own settings redo none before them
PARTITION_ROUTE_SETTINGS = $(PARTITION_FLOW)/config.mk $(PARTITION_FLOW)/route.mk tools/layout.mk
partition_route_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PARTITION_FLOW)/route.mk) WORK_HOME=$(abspath $(PARTITION)) \
  SDC_FILE=$(abspath $(PARTITION_SDC)) NUM_CORES=$(PARTITION_THREADS) OPENROAD_EXE=$(LAYOUT_EXE)

.PHONY: cts-partition grt-partition route-partition finish-partition
cts-partition: $(PARTITION_RESULTS)/4_cts.odb
grt-partition: $(PARTITION_RESULTS)/5_1_grt.odb
route-partition: $(PARTITION_RESULTS)/5_route.odb
finish-partition: $(PARTITION)/6_final.def $(PARTITION)/6_final.gds

# clock tree; the flow's tree step starts from 3_place.odb, which is the
# placement before repair, so the repaired one is put there
$(PARTITION)/stamps/cts: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION_ROUTE_SETTINGS) \
  flow/common/clock_tree_prepare.tcl flow/common/clock_tree_finish.tcl flow/common/scan_cells.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION)/stamps/cts
	cp $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION_RESULTS)/3_place.odb
	$(partition_route_flow) do-cts

# global route with repair on its parasitics
$(PARTITION)/stamps/grt: $(PARTITION_RESULTS)/4_cts.odb $(PARTITION_ROUTE_SETTINGS) flow/common/port_buffers.tcl \
  $(PARTITION_FLOW)/global_route_prepare.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(PARTITION_RESULTS)/5_1_grt.odb: $(PARTITION)/stamps/grt
	$(partition_route_flow) do-grt

# detailed route with antenna repair and hold repair on the routed wires, then filler cells
$(PARTITION)/stamps/route: $(PARTITION_RESULTS)/5_1_grt.odb $(PARTITION_ROUTE_SETTINGS) \
  $(PARTITION_FLOW)/detail_route_finish.tcl $(ROUTED_REPAIR_SCRIPT) FORCE
	$(call stamp,$(LAYOUT_EXE))

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION)/stamps/route
	$(partition_route_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, extraction, reports and GDS; sign-off reads the DEF and GDS
$(PARTITION)/stamps/finish: $(PARTITION_RESULTS)/5_route.odb $(PARTITION_ROUTE_SETTINGS) FORCE
	$(call stamp,$(LAYOUT_EXE))

$(PARTITION_RESULTS)/6_final.odb: $(PARTITION)/stamps/finish
	$(partition_route_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(partition_route_flow) do-gds
	cp $(PARTITION_RESULTS)/6_final.def $(PARTITION_RESULTS)/6_final.gds $(PARTITION_RESULTS)/6_final.v $(PARTITION)/

$(PARTITION)/6_final.def $(PARTITION)/6_final.gds $(PARTITION)/6_final.v: $(PARTITION_RESULTS)/6_final.odb

# views of the routed partition for the top, one corner a session
$(PARTITION)/stamps/abstract: $(PARTITION_RESULTS)/6_final.odb $(PARTITION_FLOW)/abstract.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(PARTITION)/rib_partition.lef $(PARTITION)/rib_partition_slow.lib $(PARTITION)/rib_partition_typical.lib $(PARTITION)/rib_partition_fast.lib &: $(PARTITION)/stamps/abstract
	$(partition_route_flow) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/abstract.tcl) RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow
	$(partition_route_flow) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/abstract.tcl) RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical
	$(partition_route_flow) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/abstract.tcl) RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast

# a small picture of the routed partition
PARTITION_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

.PHONY: picture-partition
picture-partition: $(PARTITION)/layout.png

$(PARTITION)/layout.png: $(PARTITION)/6_final.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PARTITION_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 \
	  openroad -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl > $(PARTITION)/picture.log 2>&1

# the placed partition against its RTL
include tools/equivalence.mk

clean-partition:
	rm -rf $(PARTITION)

# views of the placed partition, from which the top is synthesized and
# checked early before the partition is routed
PARTITION_PLACED_VIEWS = $(PARTITION)/placed_views

.PHONY: views-partition-placed
views-partition-placed: $(PARTITION_PLACED_VIEWS)/rib_partition.lef

$(PARTITION)/stamps/placed_views: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION_FLOW)/placed_views.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(PARTITION_PLACED_VIEWS)/rib_partition.lef $(PARTITION_PLACED_VIEWS)/rib_partition_slow.lib $(PARTITION_PLACED_VIEWS)/rib_partition_typical.lib $(PARTITION_PLACED_VIEWS)/rib_partition_fast.lib &: $(PARTITION)/stamps/placed_views
	@mkdir -p $(PARTITION_PLACED_VIEWS)
	$(foreach corner,slow typical fast,$(partition_flow) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/placed_views.tcl) \
	  RUN_LOG_NAME_STEM=placed_views_$(corner) CORNERS=$(corner) VIEWS_DIR=$(abspath $(PARTITION_PLACED_VIEWS)) &&) true

# the top's timing ECO on its routed database
include flow/tarbert_rib/eco.mk

# the project's own checks: timing across the levels, shares, shift IR and
# clocks at the port registers; scan shift through every chain
include scripts/measure.mk
include scripts/checks.mk

# hand-off views of both levels
include flow/handoff.mk


# Both levels from the sources to GDS, the whole sign-off of each and the project's own checks. The
# top's layout and the own checks run beside the sign-off runs, but the two sign-off runs take turns,
# the partition first, since each takes most of the memory.
SIGNOFF_RUNS = build/signoff
SIGNOFF_THREADS = 4

# --record adds each run's figures to runs/signoff.csv
SIGNOFF_FLAGS =

# the routed levels against the floorplan and scan targets
.PHONY: floorplan-check-partition floorplan-check-top
floorplan-check-partition:
	CHECK_LEVEL=rib_partition CHECK_DB=$(PARTITION_RESULTS)/6_final.odb \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

floorplan-check-top:
	CHECK_LEVEL=tarbert_rib CHECK_DB=$(TOP_RESULTS)/6_final.odb \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# the 1.1 GHz grade: the same layouts, signed off with clk_core at 909 ps as rib_partition-1100mhz and
# tarbert_rib-1100mhz
GRADE = -1100mhz

.PHONY: signoff signoff-steps layout-partition layout-top signoff-partition signoff-top own-checks
.PHONY: signoff-partition-grade signoff-top-grade
signoff:
	$(MAKE) --no-print-directory -k -j 4 signoff-steps

signoff-steps: signoff-partition signoff-partition-grade signoff-top signoff-top-grade own-checks

# the flow's stages follow one another, so the layout takes no part of the parallel jobs
layout-partition:
	$(MAKE) --no-print-directory -j 1 finish-partition abstract-partition handoff-partition power-views

layout-top: layout-partition
	$(MAKE) --no-print-directory -j 1 gds-top
	$(MAKE) --no-print-directory -j 1 eco-top

signoff-partition: layout-partition
	signoff run signoff/rib_partition.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/rib_partition

signoff-top: layout-top signoff-partition
	signoff run signoff/tarbert_rib.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/tarbert_rib

signoff-partition-grade: layout-partition
	signoff run signoff/rib_partition.toml -D grade=$(GRADE) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_RUNS)/rib_partition$(GRADE)

signoff-top-grade: layout-top signoff-partition-grade
	signoff run signoff/tarbert_rib.toml -D grade=$(GRADE) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_RUNS)/tarbert_rib$(GRADE)

own-checks: layout-top
	$(MAKE) --no-print-directory -k -j 3 measure measure-views scan-partition scan-top xcheck-rtl xcheck-netlist \
	  floorplan-check-partition floorplan-check-top reset-paths SCAN_STAGE=final XCHECK_STAGE=final RESET_PATHS_STAGE=final

# the release bars at the four configurations, the partitions first
RELEASE_RUNS = build/release

release_run = signoff run signoff/$(1).toml -D grade=$(2) -j $(SIGNOFF_THREADS) --release --out $(RELEASE_RUNS)/$(1)$(2)

.PHONY: release release-partitions release-tops release-partition release-partition-grade release-top release-top-grade
release:
	$(MAKE) --no-print-directory -k -j 2 release-partitions
	$(MAKE) --no-print-directory -k -j 2 release-tops

release-partitions: release-partition release-partition-grade
release-tops: release-top release-top-grade

release-partition:
	$(call release_run,rib_partition,)

release-partition-grade:
	$(call release_run,rib_partition,$(GRADE))

release-top:
	$(call release_run,tarbert_rib,)

release-top-grade:
	$(call release_run,tarbert_rib,$(GRADE))

# hold and static drop reports in each level's hand-off folder, from the sign-off runs and the own checks
include scripts/reports.mk
