# ECO 1 on release 1.1's routed partition: the new cone of each changed register comes from the
# resynthesized netlist, and the edit replaces the old one in the routed database
ECO1_RESULTS = $(ECO1_PARTITION)/results/asap7/rib_partition/base
ECO1_START = $(PARTITION_RESULTS)/6_final.odb
ECO1_SCRIPT = $(PARTITION_FLOW)/eco.tcl

# the transform's drop flag is the one register whose next state the patch changes; sign-off's
# equivalence of the whole netlist with the resynthesized one shows that no other register changed
ECO1_REGISTERS = u_lane.u_transform.drop_q[3]

ECO1_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

eco1_partition_flow = $(partition_route_flow) WORK_HOME=$(abspath $(ECO1_PARTITION))

$(ECO1_PARTITION)/stamps/cone: $(ECO1_PARTITION)/1_synth.v $(ECO1_SCRIPT) FORCE
	$(call stamp,$(LAYOUT_EXE) $(ECO1_REGISTERS))

$(ECO1_PARTITION)/cone.txt: $(ECO1_PARTITION)/stamps/cone
	ECO_STEP=cone ECO_LEFS="$(ECO1_LEFS)" ECO_LIBERTY="$(PARTITION_LIBERTY)" ECO_NETLIST=$(ECO1_PARTITION)/1_synth.v \
	  ECO_TOP=rib_partition ECO_REGISTERS="$(ECO1_REGISTERS)" ECO_CONE=$@ \
	  $(LAYOUT_EXE) -exit -no_init -threads $(PARTITION_THREADS) $(ECO1_SCRIPT) > $(ECO1_PARTITION)/cone.log 2>&1

# the released database is read as it stands, so its stamp is hashed here and not remade
$(ECO1_PARTITION)/stamps/edit: $(ECO1_PARTITION)/cone.txt $(ECO1_SCRIPT) FORCE
	@test -s $(ECO1_START) || { echo "missing $(ECO1_START)" >&2; exit 1; }
	$(call stamp,$(LAYOUT_EXE) $(shell sha256sum $(ECO1_START) 2>/dev/null))

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_PARTITION)/stamps/edit
	@mkdir -p $(ECO1_RESULTS) $(ECO1_PARTITION)/reports
	ECO_STEP=edit ECO_DB=$(ECO1_START) ECO_CONE=$(ECO1_PARTITION)/cone.txt ECO_OUT=$@ \
	  ECO_DRC_REPORT=$(abspath $(ECO1_PARTITION))/reports/eco_route_drc.rpt SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M5-M6 \
	  $(LAYOUT_EXE) -exit -no_init -threads $(PARTITION_THREADS) $(ECO1_SCRIPT) > $(ECO1_PARTITION)/edit.log 2>&1
	cp $(PARTITION_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(PARTITION_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc

# final database, extraction and GDS with the release's settings
$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	$(eco1_partition_flow) do-6_report
	$(eco1_partition_flow) do-gds
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.v $(ECO1_PARTITION)/

# views for the top, one corner a session
$(ECO1_PARTITION)/rib_partition.lef $(ECO1_PARTITION)/rib_partition_slow.lib $(ECO1_PARTITION)/rib_partition_typical.lib $(ECO1_PARTITION)/rib_partition_fast.lib &: $(ECO1_RESULTS)/6_final.odb $(PARTITION_FLOW)/abstract.tcl
	$(foreach corner,slow typical fast,$(eco1_partition_flow) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) &&) true

.PHONY: eco1-partition
eco1-partition: $(ECO1_RESULTS)/6_final.odb $(ECO1_PARTITION)/rib_partition.lef

# the worst setup and hold paths through the new gates, in the functional mode of each grade
ECO1_REPORTS = $(ECO1_PARTITION)/reports
eco1_report_corner = $(if $(filter SS,$(1)),SS,FF)

.PHONY: eco1-partition-paths
eco1-partition-paths: $(ECO1_RESULTS)/6_final.odb
	@mkdir -p $(ECO1_REPORTS)
	$(foreach sdc,func func-1100mhz,$(foreach corner,SS FF,\
	  ECO_STEP=report ECO_DB=$(ECO1_RESULTS)/6_final.odb ECO_SPEF=$(ECO1_RESULTS)/6_final.spef \
	  ECO_SDC=constraints/rib_partition/$(sdc).sdc ECO_LIBERTY="$(call corner_libraries,$(corner)) $(ASAP7_LIB)/fakeram_256x64.lib" \
	  $(LAYOUT_EXE) -exit -no_init -threads $(PARTITION_THREADS) $(ECO1_SCRIPT) > $(ECO1_REPORTS)/eco_paths_$(sdc)_$(corner).txt 2>&1 &&)) true
	grep -H "slack" $(ECO1_REPORTS)/eco_paths_*.txt

# a small picture of the new gates in the routed partition
.PHONY: eco1-picture
eco1-picture: $(ECO1_PARTITION)/eco_cells.png

$(ECO1_PARTITION)/eco_cells.png: $(ECO1_RESULTS)/6_final.odb $(PARTITION_FLOW)/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PARTITION_PICTURE_LEFS)" PICTURE_DEF=$(ECO1_PARTITION)/6_final.def PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=0.03 PICTURE_MARGIN=3 openroad -threads $(THREADS) -exit $(PARTITION_FLOW)/eco_picture.tcl \
	  > $(ECO1_PARTITION)/eco_picture.log 2>&1
