# stage, modes and corners
MEASURE = build/measure
MEASURE_THREADS = 2
MEASURE_STAGE ?= routed
MEASURE_OUT = $(MEASURE)/$(MEASURE_STAGE)
MEASURE_MODES = func func-1100mhz shift capture
MEASURE_CORNERS = slow typical fast

# limits of the targets
MEASURE_SLVT_PCT = 28
MEASURE_HOLD_PCT = 8
MEASURE_IR_PARTITION_PCT = 0.6
MEASURE_IR_TOP_PCT = 2.4

# kit views
MEASURE_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
MEASURE_CELL_LEFS = $(MEASURE_KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(MEASURE_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MEASURE_MACRO_LIBS = $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeregfile_128x64.lib
measure_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# Placed layouts are measured from their DEF with parasitics estimated from placement and ideal clocks.
# Routed ones are measured from each level's final netlist and SPEF with propagated clocks. The kit has
# one set of extraction rules, so every corner reads the same SPEF.
# The layouts and views are other stages' results, so no rule here names them as a prerequisite, and
# every script fails on a missing input instead.
ifeq ($(MEASURE_STAGE),placed)
MEASURE_PARTITION_DEF ?= build/rib_partition/3_place.def
MEASURE_TOP_DEF ?= build/tarbert_rib/3_place.def
MEASURE_VIEWS ?= build/rib_partition/placed_views
MEASURE_PARTITION_NETLIST = $(MEASURE_OUT)/views/rib_partition.v
MEASURE_PARTITION_SPEF = $(MEASURE_OUT)/views/rib_partition.spef
MEASURE_TOP_NETLIST = $(MEASURE_OUT)/views/tarbert_rib.v
MEASURE_TOP_SPEF = $(MEASURE_OUT)/views/tarbert_rib.spef
MEASURE_OWN_VIEWS = $(MEASURE_PARTITION_NETLIST) $(MEASURE_TOP_NETLIST)
MEASURE_PARASITICS = estimated
MEASURE_CLOCKS = ideal
MEASURE_IR_PARTITION_SPEF =
MEASURE_IR_TOP_SPEF =
else
MEASURE_PARTITION_DEF ?= build/rib_partition/6_final.def
MEASURE_TOP_DEF ?= build/tarbert_rib/6_final.def
MEASURE_VIEWS ?= build/rib_partition
MEASURE_PARTITION_NETLIST ?= build/rib_partition/handoff/rib_partition.v
MEASURE_PARTITION_SPEF ?= build/rib_partition/handoff/rib_partition_slow.spef
MEASURE_TOP_NETLIST ?= build/tarbert_rib/handoff/tarbert_rib.v
MEASURE_TOP_SPEF ?= build/tarbert_rib/handoff/tarbert_rib_slow.spef
MEASURE_OWN_VIEWS =
MEASURE_PARASITICS = extracted
MEASURE_CLOCKS = propagated
MEASURE_IR_PARTITION_SPEF = $(MEASURE_PARTITION_SPEF)
MEASURE_IR_TOP_SPEF = $(MEASURE_TOP_SPEF)
endif

# every part runs, and any failure fails the whole
measure_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k

.PHONY: measure measure-flat measure-sessions measure-timing measure-shares measure-clocks measure-ir
measure:
	$(measure_make) measure-flat measure-ir

# netlists and estimated parasitics of the placed levels
$(MEASURE)/placed/views/rib_partition.v: FORCE
	@mkdir -p $(@D)
	MEASURE_LEFS="$(MEASURE_CELL_LEFS) $(MEASURE_KIT_LEF)/fakeram_256x64.lef" \
	MEASURE_LIBS="$(call corner_libraries,SS) $(ASAP7_LIB)/fakeram_256x64.lib" \
	MEASURE_DEF=$(MEASURE_PARTITION_DEF) MEASURE_NETLIST=$@ MEASURE_SPEF=$(@D)/rib_partition.spef \
	  openroad -threads 1 -no_init -exit scripts/measure/level_netlist.tcl > $(@D)/rib_partition.log 2>&1

$(MEASURE)/placed/views/tarbert_rib.v: FORCE
	@mkdir -p $(@D)
	MEASURE_LEFS="$(MEASURE_CELL_LEFS) $(MEASURE_KIT_LEF)/fakeregfile_128x64.lef $(MEASURE_VIEWS)/rib_partition.lef" \
	MEASURE_LIBS="$(call corner_libraries,SS) $(ASAP7_LIB)/fakeregfile_128x64.lib $(MEASURE_VIEWS)/rib_partition_slow.lib" \
	MEASURE_DEF=$(MEASURE_TOP_DEF) MEASURE_NETLIST=$@ MEASURE_SPEF=$(@D)/tarbert_rib.spef \
	  openroad -threads 1 -no_init -exit scripts/measure/level_netlist.tcl > $(@D)/tarbert_rib.log 2>&1

# one session for each mode and corner, with one corner's libraries loaded
MEASURE_SESSIONS = $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(MEASURE_OUT)/flat/$(mode)_$(corner)/session.log))
measure-sessions: $(MEASURE_SESSIONS)

$(MEASURE_OUT)/flat/%/session.log: $(MEASURE_OWN_VIEWS) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	MEASURE_MODE=$(word 1,$(subst _, ,$*)) MEASURE_CORNER=$(word 2,$(subst _, ,$*)) \
	MEASURE_LIBS="$(call corner_libraries,$(call measure_corner,$(word 2,$(subst _, ,$*)))) $(MEASURE_MACRO_LIBS)" \
	MEASURE_PARTITION_NETLIST=$(MEASURE_PARTITION_NETLIST) MEASURE_PARTITION_SPEF=$(MEASURE_PARTITION_SPEF) \
	MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF) \
	MEASURE_SDC=constraints/tarbert_rib/$(word 1,$(subst _, ,$*)).sdc \
	MEASURE_PARASITICS=$(MEASURE_PARASITICS) MEASURE_CLOCKS=$(MEASURE_CLOCKS) MEASURE_OUT=$(@D) \
	  sta -threads 1 -no_init -exit scripts/measure/flat_session.tcl > $@.new 2>&1
	mv $@.new $@

# The sessions run side by side and a failed one leaves its reports out, which the judge then fails on.
measure_judge = python3 scripts/measure/judge.py $(1) > $(MEASURE_OUT)/$(2).txt; status=$$?; cat $(MEASURE_OUT)/$(2).txt; exit $$status
measure-flat:
	-$(measure_make) -j $(MEASURE_THREADS) measure-sessions
	$(measure_make) measure-timing measure-shares measure-clocks

measure-timing:
	$(call measure_judge,timing $(MEASURE_OUT)/flat --modes $(MEASURE_MODES) --corners $(MEASURE_CORNERS),timing)

measure-shares:
	$(call measure_judge,shares $(MEASURE_OUT)/flat --modes $(MEASURE_MODES) --corners $(MEASURE_CORNERS) \
	  --slvt-pct $(MEASURE_SLVT_PCT) --hold-pct $(MEASURE_HOLD_PCT),shares)

measure-clocks:
	$(call measure_judge,clocks $(MEASURE_OUT)/flat --modes $(MEASURE_MODES) --corners $(MEASURE_CORNERS),clocks)

# Static drop in shift at 1.25 times its power, at the typical corner. The memories' views lose their
# internal power and carry the idle figure instead, the 1.1 GHz grade's 0.11 mW, which covers 1.0 GHz too,
# and each partition brings its own shift power to the top.
MEASURE_IDLE_MW = 0.11
MEASURE_POWER_VIEWS = $(MEASURE)/power_views
# the 100 MHz shift clock, in ps
MEASURE_SHIFT_PERIOD = 10000
MEASURE_POWER_SCALE = 1.25
MEASURE_POWER_VIEW_LIBS = $(MEASURE_POWER_VIEWS)/fakeram_256x64.lib $(MEASURE_POWER_VIEWS)/fakeregfile_128x64.lib
MEASURE_TYPICAL_LIBS = $(call corner_libraries,TT) $(MEASURE_POWER_VIEW_LIBS)

$(MEASURE_POWER_VIEWS)/%.lib: flow/tarbert_rib/power_view.tcl
	@mkdir -p $(@D)
	tclsh $< $(ASAP7_LIB)/$*.lib $@

measure_ir = openroad -threads $(MEASURE_THREADS) -no_init -exit scripts/measure/shift_ir.tcl > $(@D)/ir.log 2>&1

$(MEASURE_OUT)/ir/rib_partition/ir.txt: $(MEASURE_POWER_VIEW_LIBS) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	MEASURE_LEVEL=rib_partition MEASURE_LEFS="$(MEASURE_CELL_LEFS) $(MEASURE_KIT_LEF)/fakeram_256x64.lef" \
	MEASURE_LIBS="$(MEASURE_TYPICAL_LIBS)" MEASURE_DEF=$(MEASURE_PARTITION_DEF) MEASURE_SPEF=$(MEASURE_IR_PARTITION_SPEF) \
	MEASURE_SDC=constraints/rib_partition/shift.sdc MEASURE_SHIFT_PERIOD=$(MEASURE_SHIFT_PERIOD) MEASURE_SUPPLY=0.7 MEASURE_SCALE=$(MEASURE_POWER_SCALE) \
	MEASURE_MACRO_MW="fakeram_256x64 $(MEASURE_IDLE_MW)" MEASURE_OUT=$(@D) $(measure_ir)

$(MEASURE_OUT)/ir/tarbert_rib/ir.txt: $(MEASURE_OUT)/ir/rib_partition/ir.txt $(MEASURE_POWER_VIEW_LIBS) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	MEASURE_LEVEL=tarbert_rib \
	MEASURE_LEFS="$(MEASURE_CELL_LEFS) $(MEASURE_KIT_LEF)/fakeregfile_128x64.lef $(MEASURE_VIEWS)/rib_partition.lef" \
	MEASURE_LIBS="$(MEASURE_TYPICAL_LIBS) $(MEASURE_VIEWS)/rib_partition_typical.lib" MEASURE_DEF=$(MEASURE_TOP_DEF) \
	MEASURE_SPEF=$(MEASURE_IR_TOP_SPEF) MEASURE_SDC=constraints/tarbert_rib/shift.sdc MEASURE_SHIFT_PERIOD=$(MEASURE_SHIFT_PERIOD) \
	MEASURE_SUPPLY=0.7 MEASURE_SCALE=$(MEASURE_POWER_SCALE) MEASURE_MACRO_MW="fakeregfile_128x64 $(MEASURE_IDLE_MW)" \
	MEASURE_BLOCK_POWER=$(MEASURE_OUT)/ir/rib_partition/ir.txt MEASURE_BUMP_SCRIPT=flow/tarbert_rib/bumps.tcl \
	MEASURE_OUT=$(@D) $(measure_ir)

measure-ir:
	-$(measure_make) $(MEASURE_OUT)/ir/tarbert_rib/ir.txt
	$(call measure_judge,ir $(MEASURE_OUT)/ir --levels rib_partition tarbert_rib \
	  --limits $(MEASURE_IR_PARTITION_PCT) $(MEASURE_IR_TOP_PCT),ir)

# The top's timing views against flat timing of the same layout, for a few ports of each interface: the
# slack of each port's path in a wrapper around the view, less the slack of the flat path.
MEASURE_VIEWS_OUT = $(MEASURE)/views
MEASURE_VIEW_CORNERS = slow typical fast
MEASURE_VIEW_PORTS = ingest0_tdata[0]:clk_ingest ingest2_tvalid:clk_ingest ingest1_tready:clk_ingest \
  readout_tready:clk_core readout_tdata[0]:clk_core readout_tvalid:clk_core
# the SDC's output load in fF, and the largest difference in ps
MEASURE_VIEW_LOAD = 5
MEASURE_VIEW_LIMIT = 10
MEASURE_VIEW_HANDOFF = build/tarbert_rib/handoff
MEASURE_VIEW_PARTITION_HANDOFF = build/rib_partition/handoff
MEASURE_VIEW_SDC = build/tarbert_rib/results/asap7/tarbert_rib/base/6_final.sdc
measure_view_session = MEASURE_VIEW_PORTS="$(MEASURE_VIEW_PORTS)" MEASURE_VIEW_LOAD=$(MEASURE_VIEW_LOAD) \
  MEASURE_VIEW_LIMIT=$(MEASURE_VIEW_LIMIT) MEASURE_VIEW_TABLE=$@ \
  $(LAYOUT_EXE) -exit -no_init -threads $(MEASURE_THREADS) scripts/measure/view_arcs.tcl > $@.log 2>&1

.PHONY: measure-views
.SECONDARY: $(foreach corner,$(MEASURE_VIEW_CORNERS),$(MEASURE_VIEWS_OUT)/flat_$(corner).txt)
measure-views: $(foreach corner,$(MEASURE_VIEW_CORNERS),$(MEASURE_VIEWS_OUT)/arcs_$(corner).txt)
	cat $^

$(MEASURE_VIEWS_OUT)/flat_%.txt: FORCE
	@mkdir -p $(@D)
	MEASURE_VIEW_STEP=flat MEASURE_LIBS="$(call corner_libraries,$(call handoff_kit_corner,$*)) $(MEASURE_MACRO_LIBS)" \
	  MEASURE_PARTITION_NETLIST=$(MEASURE_VIEW_PARTITION_HANDOFF)/rib_partition.v \
	  MEASURE_PARTITION_SPEF=$(MEASURE_VIEW_PARTITION_HANDOFF)/rib_partition_$*.spef \
	  MEASURE_TOP_NETLIST=$(MEASURE_VIEW_HANDOFF)/tarbert_rib.v MEASURE_TOP_SPEF=$(MEASURE_VIEW_HANDOFF)/tarbert_rib_$*.spef \
	  MEASURE_SDC=$(MEASURE_VIEW_SDC) $(measure_view_session)

# MEASURE_VIEW_LIB puts another view in place of the corner's
$(MEASURE_VIEWS_OUT)/arcs_%.txt: $(MEASURE_VIEWS_OUT)/flat_%.txt FORCE
	MEASURE_VIEW_STEP=view MEASURE_LIBS=$(or $(MEASURE_VIEW_LIB),$(MEASURE_VIEW_HANDOFF)/tarbert_rib_$*.lib) \
	  MEASURE_FLAT_TABLE=$< MEASURE_SDC=$(MEASURE_VIEW_SDC) $(measure_view_session)
