# timing ECO on the routed top: hold of the test modes and the scan inputs' bound in functional mode
ECO_RESULTS = $(TOP)/results/asap7/tarbert_rib/eco
ECO_TABLES = $(TOP)/eco
ECO_CORNERS = SS TT FF

# Slack kept in hand. The router moves the padded nets by a few ps. The layout's timer reads hold in the
# test modes 10 to 30 ps worse than sign-off does, since it credits less of the clock path that a
# generated clock shares with the capturing one, so its figures already lean to the safe side.
ECO_HOLD_MARGIN = 5
ECO_SETUP_MARGIN = 25

# The wires that take over from removed hold cells are rerouted longer, so scan inputs keep more hold.
ECO_TRIM_MARGIN = 20

# Delay cells, the first also for the tester's clock. That clock now leaves from the register tree, so it
# takes none; the edit stays for a layout whose tester clock leads the registers.
ECO_DELAY_CELLS = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
ECO_CLOCK_CELLS = 0

eco_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
eco_liberty = $(call corner_libraries,$(1)) $(ASAP7_LIB)/fakeregfile_128x64.lib $(TOP_VIEWS)/rib_partition_$(call eco_view,$(1)).lib

eco_session = ECO_TABLES=$(abspath $(ECO_TABLES)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_TRIM_MARGIN=$(ECO_TRIM_MARGIN) \
  $(LAYOUT_EXE) -exit -no_init -threads $(TOP_THREADS)

# The stage starts from the routed database, which the flow's later stages leave as it is, and its
# results replace the final ones, so that the GDS and hand-off rules find the ECO's layout.
ECO_FINAL = 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds 6_final.sdc

.PHONY: eco-top eco-top-measure eco-top-edit
eco-top: eco-top-edit
	$(top_flow) FLOW_VARIANT=eco do-6_report do-gds
	for file in $(ECO_FINAL); do cp $(ECO_RESULTS)/$$file $(TOP_RESULTS)/$$file || exit 1; done
	cp $(TOP_RESULTS)/6_final.def $(TOP)/6_final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/6_final.gds
	$(MAKE) --no-print-directory handoff-top

# slack of the routed top, one mode and corner a session, the functional mode last
eco-top-measure: $(TOP_RESULTS)/5_route.odb $(TOP_FLOW)/eco.tcl
	@rm -rf $(ECO_TABLES) && mkdir -p $(ECO_TABLES)
	ECO_STEP=extract ECO_DB=$(TOP_RESULTS)/5_route.odb ECO_SPEF=$(ECO_TABLES)/5_route.spef \
	  ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(eco_session) $(TOP_FLOW)/eco.tcl > $(ECO_TABLES)/extract.log 2>&1
	for mode in shift capture func; do \
	  for corner in $(ECO_CORNERS); do \
	    case $$corner in SS) libs="$(call eco_liberty,SS)";; TT) libs="$(call eco_liberty,TT)";; *) libs="$(call eco_liberty,FF)";; esac; \
	    ECO_STEP=measure ECO_MODE=$$mode ECO_CORNER=$$corner ECO_LIBERTY="$$libs" ECO_DELAY_CELLS="$(ECO_DELAY_CELLS)" \
	      ECO_DB=$(TOP_RESULTS)/5_route.odb ECO_SPEF=$(ECO_TABLES)/5_route.spef ECO_SDC=constraints/tarbert_rib/$$mode.sdc \
	      $(eco_session) $(TOP_FLOW)/eco.tcl > $(ECO_TABLES)/$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done

# edits, legalization, incremental global route and detailed route of the changed nets, fill
eco-top-edit: eco-top-measure
	@mkdir -p $(ECO_RESULTS)
	ECO_STEP=edit ECO_DB=$(TOP_RESULTS)/5_route.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_DELAY_CELLS="$(ECO_DELAY_CELLS)" ECO_CLOCK_CELLS=$(ECO_CLOCK_CELLS) \
	  ECO_DRC_REPORT=$(abspath $(ECO_TABLES))/route_drc.rpt SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M5-M7 \
	  $(eco_session) $(TOP_FLOW)/eco.tcl > $(ECO_TABLES)/edit.log 2>&1
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_final.sdc
