# timing ECO on the routed top: setup at the 1.1 GHz grade, then hold of the test modes and the scan
# inputs' bound in functional mode
ECO_RESULTS = $(TOP)/results/asap7/tarbert_rib/eco
ECO_TABLES = $(TOP)/eco
ECO_CORNERS = SS TT FF

# The routed top's setup is repaired against the grade's functional constraints, which also bound the
# hold padding. One layout serves both grades, and the grade's budgets are the tighter.
ECO_START = $(ECO_RESULTS)/5_route_setup.odb
ECO_SETUP_LOGS = $(TOP)/eco_setup
ECO_FUNC_SDC = constraints/tarbert_rib/func-1100mhz.sdc

# Setup slack aimed for, as the router's timer reads it. On the release 1.3 layout that timer read the
# worst readout_tready path 6 ps better than sign-off did.
ECO_SETUP_TARGET = 20

# A register still short of the target may take a later clock within 5% of the period from the port
# registers' mean, the share that sign-off allows, less 10 ps. A BUFx2 ahead of two to four clock pins
# delays them by 27 to 32 ps at the slow corner, and each move is checked against 35 ps.
ECO_PORT_SKEW_SHARE = 0.05
ECO_PORT_SKEW_GUARD = 10
ECO_SKEW_BUFFER = BUFx2_ASAP7_75t_R
ECO_SKEW_STEP = 35
ECO_SKEW_ROUNDS = 2

# ports with bounds, not budgets, whose registers need not sit near the mean
ECO_BOUND_PORTS = rst_core_n rst_ingest_n test_mode test_scan_en test_shift_clock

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

# setup repair at the grade, sizing on the routed wires first and later clocks for the registers left short
.PHONY: eco-top-setup
eco-top-setup: $(ECO_START)

$(ECO_START): $(TOP_RESULTS)/5_route.odb $(TOP_FLOW)/eco_setup.tcl $(ROUTED_REPAIR_SCRIPT) $(ECO_FUNC_SDC)
	@rm -rf $(ECO_SETUP_LOGS) && mkdir -p $(ECO_SETUP_LOGS) $(ECO_RESULTS)
	ECO_SLOW_LIBERTY="$(call eco_liberty,SS)" ECO_FAST_LIBERTY="$(call eco_liberty,FF)" \
	  ECO_DB=$(TOP_RESULTS)/5_route.odb ECO_OUT=$@ ECO_SDC=$(ECO_FUNC_SDC) \
	  ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_ROUTED_REPAIR=$(ROUTED_REPAIR_SCRIPT) \
	  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_PORT_SKEW_SHARE=$(ECO_PORT_SKEW_SHARE) ECO_PORT_SKEW_GUARD=$(ECO_PORT_SKEW_GUARD) \
	  ECO_SKEW_BUFFER=$(ECO_SKEW_BUFFER) ECO_SKEW_STEP=$(ECO_SKEW_STEP) ECO_SKEW_ROUNDS=$(ECO_SKEW_ROUNDS) \
	  ECO_BOUND_PORTS="$(ECO_BOUND_PORTS)" ECO_DRC_REPORT=$(abspath $(ECO_SETUP_LOGS))/route_drc.rpt \
	  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M5-M7 \
	  $(LAYOUT_EXE) -exit -no_init -threads $(TOP_THREADS) $(TOP_FLOW)/eco_setup.tcl > $(ECO_SETUP_LOGS)/setup.log 2>&1

# slack of the routed top, one mode and corner a session, the functional mode last
eco-top-measure: $(ECO_START) $(TOP_FLOW)/eco.tcl
	@rm -rf $(ECO_TABLES) && mkdir -p $(ECO_TABLES)
	ECO_STEP=extract ECO_DB=$(ECO_START) ECO_SPEF=$(ECO_TABLES)/5_route.spef \
	  ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(eco_session) $(TOP_FLOW)/eco.tcl > $(ECO_TABLES)/extract.log 2>&1
	for mode in shift capture func; do \
	  for corner in $(ECO_CORNERS); do \
	    case $$corner in SS) libs="$(call eco_liberty,SS)";; TT) libs="$(call eco_liberty,TT)";; *) libs="$(call eco_liberty,FF)";; esac; \
	    sdc=constraints/tarbert_rib/$$mode.sdc; [ $$mode = func ] && sdc=$(ECO_FUNC_SDC); \
	    ECO_STEP=measure ECO_MODE=$$mode ECO_CORNER=$$corner ECO_LIBERTY="$$libs" ECO_DELAY_CELLS="$(ECO_DELAY_CELLS)" \
	      ECO_DB=$(ECO_START) ECO_SPEF=$(ECO_TABLES)/5_route.spef ECO_SDC=$$sdc \
	      $(eco_session) $(TOP_FLOW)/eco.tcl > $(ECO_TABLES)/$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done

# edits, legalization, incremental global route and detailed route of the changed nets, fill
eco-top-edit: eco-top-measure
	@mkdir -p $(ECO_RESULTS)
	ECO_STEP=edit ECO_DB=$(ECO_START) ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_DELAY_CELLS="$(ECO_DELAY_CELLS)" ECO_CLOCK_CELLS=$(ECO_CLOCK_CELLS) \
	  ECO_DRC_REPORT=$(abspath $(ECO_TABLES))/route_drc.rpt SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M5-M7 \
	  $(eco_session) $(TOP_FLOW)/eco.tcl > $(ECO_TABLES)/edit.log 2>&1
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_final.sdc
