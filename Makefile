include tools/tools.mk
-include model/model.mk
include flow/tarbert_rib/rules.mk
include ci.mk

# the included files bring rules of their own, so the default goal is named
.DEFAULT_GOAL := all

THREADS = 6
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: place-partition abstract-partition

# sources, package first
RTL_FILES = rtl/rib_pkg.sv $(filter-out rtl/rib_pkg.sv,$(sort $(wildcard rtl/*.sv)))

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
PARTITION_RESULTS = $(PARTITION)/results/asap7/rib_partition/base
PARTITION_LIBERTY = $(call corner_libraries,SS) $(ASAP7_LIB)/fakeram_256x64.lib
partition_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PARTITION_FLOW)/config.mk) WORK_HOME=$(abspath $(PARTITION)) \
  SDC_FILE=$(abspath $(PARTITION_SDC)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE)

.PHONY: synth-partition floorplan-partition place-partition abstract-partition clean-partition
synth-partition: $(PARTITION)/1_synth.v
floorplan-partition: $(PARTITION_RESULTS)/2_floorplan.odb
place-partition: $(PARTITION)/3_place.def
abstract-partition: $(PARTITION)/rib_partition.lef

$(PARTITION)/stamps/synth: $(RTL_FILES) $(PARTITION_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTHESIS) $(SYNTH_DONT_USE) $(PARTITION_LIBERTY))

$(PARTITION)/1_synth.v: $(PARTITION)/stamps/synth
	LIBERTY="$(PARTITION_LIBERTY)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTHESIS) rib_partition $(THREADS) $(PARTITION_SDC) $@ $(PARTITION)/synth $(RTL_FILES) \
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

# clock tree and global route; the flow's tree step starts from 3_place.odb,
# which is the placement before repair, so the repaired one is put there
.PHONY: cts-partition grt-partition
cts-partition: $(PARTITION_RESULTS)/4_cts.odb
grt-partition: $(PARTITION_RESULTS)/5_1_grt.odb

$(PARTITION)/stamps/cts: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION_FLOW)/config.mk \
  flow/common/clock_tree_prepare.tcl flow/common/clock_tree_finish.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION)/stamps/cts
	cp $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION_RESULTS)/3_place.odb
	$(partition_flow) do-cts

$(PARTITION)/stamps/grt: $(PARTITION_RESULTS)/4_cts.odb $(PARTITION_FLOW)/config.mk FORCE
	$(call stamp,$(LAYOUT_EXE))

$(PARTITION_RESULTS)/5_1_grt.odb: $(PARTITION)/stamps/grt
	$(partition_flow) do-grt

# views of the placed partition for the top, one corner a session
$(PARTITION)/stamps/abstract: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION_FLOW)/abstract.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(PARTITION)/rib_partition.lef $(PARTITION)/rib_partition_slow.lib $(PARTITION)/rib_partition_typical.lib $(PARTITION)/rib_partition_fast.lib &: $(PARTITION)/stamps/abstract
	$(partition_flow) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/abstract.tcl) RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow
	$(partition_flow) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/abstract.tcl) RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical
	$(partition_flow) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/abstract.tcl) RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast

# the placed partition against its RTL
include tools/equivalence.mk

clean-partition:
	rm -rf $(PARTITION)
