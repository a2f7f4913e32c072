# top: synthesis with the partitions as black boxes, floorplan, placement, repair
TOP = build/tarbert_rib
TOP_FLOW = flow/tarbert_rib
TOP_SDC = constraints/tarbert_rib/flow.sdc
# synthesis reads the layout's constraints unless another file is named here
TOP_SYNTH_SDC = $(TOP_SDC)
TOP_RESULTS = $(TOP)/results/asap7/tarbert_rib/base

# the placed partition's abstract and timing views
TOP_VIEWS = build/rib_partition
TOP_VIEW_FILES = $(TOP_VIEWS)/rib_partition.lef $(TOP_VIEWS)/rib_partition_slow.lib $(TOP_VIEWS)/rib_partition_fast.lib

# the partition's slow view last; the first library sets the units
TOP_LIBERTY = $(call corner_libraries,SS) $(ASAP7_LIB)/fakeregfile_128x64.lib $(TOP_VIEWS)/rib_partition_slow.lib

# The reset synchronizers assert asynchronously, and DFFASRHQNx1 is the kit's only flop that can.
# No scan flop replaces it, so these flops stay out of the chains.
TOP_SYNTH_DONT_USE = $(filter-out DFFASRHQNx1*,$(SYNTH_DONT_USE))

# the routed partition's layout beside its views, merged into the top's GDS
TOP_PARTITION_GDS = $(TOP_VIEWS)/6_final.gds

top_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP)) \
  SDC_FILE=$(abspath $(TOP_SDC)) PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) PARTITION_GDS=$(abspath $(TOP_PARTITION_GDS)) \
  NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(LAYOUT_EXE)

.PHONY: synth-top floorplan-top place-top picture-top power-views clean-top
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP)/3_place.def

$(TOP)/stamps/synth: $(wildcard rtl/*.sv) $(TOP_SYNTH_SDC) tools/synth.tcl $(TOP_VIEWS)/rib_partition_slow.lib FORCE
	$(call stamp,$(SYNTHESIS) $(TOP_SYNTH_DONT_USE) $(TOP_LIBERTY))

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	LIBERTY="$(TOP_LIBERTY)" SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" BLACKBOXES=rib_partition \
	  $(SYNTHESIS) tarbert_rib $(TOP_THREADS) $(TOP_SYNTH_SDC) $@ $(TOP)/synth $(RTL_FILES) \
	  > $(TOP)/synth.log 2>&1
	cat $(TOP)/synth/summary.txt

$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_FLOW)/config.mk \
  $(TOP_FLOW)/die.tcl $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl \
  flow/common/dont_use.tcl flow/common/scan_cells.tcl flow/common/scan_swap.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(top_flow) do-yosys do-1_synth do-floorplan

# global placement, with the scan chains stitched after it, then legalization
$(TOP)/stamps/place: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/config.mk \
  flow/common/scan_cells.tcl flow/common/scan_stitch.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP)/stamps/place
	$(top_flow) do-place

$(TOP)/stamps/repair: $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_FLOW)/config.mk \
  flow/common/dont_use.tcl flow/common/place_checks.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP)/stamps/repair
	$(top_flow) do-3_6_place_repair_timing

# the placed layout as DEF, which other tools read
$(TOP)/3_place.def: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	$(top_flow) 3_6_place_repair_timing.odb.def
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb.def $@

# clock tree, global and detailed routing with fill cells, then the final database and GDS; the
# settings of these stages stand in route.mk, which the stamps of the earlier stages leave out
.PHONY: cts-top grt-top route-top finish-top gds-top
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
finish-top: $(TOP)/6_final.def
gds-top: $(TOP)/6_final.gds

# the flow's tree step starts from 3_place.odb, which is the placement before repair, so the
# repaired one is put there
TOP_TEST_SDC = constraints/tarbert_rib/shift.sdc constraints/tarbert_rib/capture.sdc

$(TOP)/stamps/cts: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_FLOW)/config.mk $(TOP_FLOW)/route.mk tools/layout.mk \
  $(TOP_FLOW)/clock_tree_prepare.tcl $(TOP_FLOW)/clock_tree_finish.tcl $(TOP_FLOW)/scan_reorder.tcl \
  $(TOP_FLOW)/modes.tcl $(TOP_TEST_SDC) flow/common/scan_cells.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(TOP_RESULTS)/4_cts.odb: $(TOP)/stamps/cts
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(top_flow) do-cts

$(TOP)/stamps/grt: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/route.mk $(TOP_FLOW)/global_route_prepare.tcl \
  $(TOP_FLOW)/port_buffers.tcl $(TOP_FLOW)/modes.tcl $(TOP_TEST_SDC) FORCE
	$(call stamp,$(LAYOUT_EXE))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP)/stamps/grt
	$(top_flow) do-grt

$(TOP)/stamps/route: $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW)/route.mk FORCE
	$(call stamp,$(LAYOUT_EXE))

$(TOP_RESULTS)/5_route.odb: $(TOP)/stamps/route
	$(top_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP)/stamps/finish: $(TOP_RESULTS)/5_route.odb $(TOP_FLOW)/route.mk $(TOP_FLOW)/final_prepare.tcl FORCE
	$(call stamp,$(LAYOUT_EXE))

$(TOP)/6_final.def: $(TOP)/stamps/finish
	$(top_flow) do-finish
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP)/stamps/gds: $(TOP)/6_final.def $(TOP_PARTITION_GDS) FORCE
	$(call stamp,$(LAYOUT_EXE))

$(TOP)/6_final.gds: $(TOP)/stamps/gds
	$(top_flow) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

# a small picture of the placed top
TOP_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef) $(TOP_VIEWS)/rib_partition.lef
picture-top: $(TOP)/layout.png

$(TOP)/layout.png: $(TOP)/3_place.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 \
	  openroad -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl > $(TOP)/picture.log 2>&1

# a small picture of the routed top
.PHONY: picture-top-routed
picture-top-routed: $(TOP)/layout_routed.png

$(TOP)/layout_routed.png: $(TOP)/6_final.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 \
	  openroad -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl > $(TOP)/picture_routed.log 2>&1

clean-top:
	rm -rf $(TOP)

# The kit's memory views charge energy on every clock edge. Power and drop analysis read these copies
# without internal power, and the specification's SRAM figures are given to them as macro power.
POWER_VIEWS = build/power_views
power-views: $(POWER_VIEWS)/fakeram_256x64.lib $(POWER_VIEWS)/fakeregfile_128x64.lib

$(POWER_VIEWS)/%.lib: $(TOP_FLOW)/power_view.tcl
	@mkdir -p $(@D)
	tclsh $< $(ASAP7_LIB)/$*.lib $@
