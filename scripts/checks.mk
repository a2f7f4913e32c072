# scan shift simulation of the stitched netlists, at gate level in Verilator
SCAN_SIM = build/scan_sim
SCAN_SCRIPTS = scripts/scan_shift
SCAN_THREADS = 2
SCAN_SEED = 1

# the layout to simulate: place (3_place.def) now, final once the levels are routed
SCAN_STAGE = place
SCAN_PARTITION_DEF = $(if $(filter final,$(SCAN_STAGE)),build/rib_partition/results/asap7/rib_partition/base/6_final.def,build/rib_partition/3_place.def)
SCAN_TOP_DEF = $(if $(filter final,$(SCAN_STAGE)),build/tarbert_rib/results/asap7/tarbert_rib/base/6_final.def,build/tarbert_rib/3_place.def)
SCAN_PARTITION_LEF = build/rib_partition/rib_partition.lef

FLOW_HOME ?= /opt/orfs/flow
ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7
SCAN_CELL_MODELS = $(sort $(wildcard $(ASAP7_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SCAN_CELL_LEFS = $(addprefix $(ASAP7_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

# the kit's cell models without their timing, with clocked processes for its primitives
$(SCAN_SIM)/cells.v: $(SCAN_CELL_MODELS) $(SCAN_SCRIPTS)/cell_models.py
	@mkdir -p $(@D)
	python3 $(SCAN_SCRIPTS)/cell_models.py --output $@.new $(SCAN_CELL_MODELS)
	mv $@.new $@

# The four-state check keeps the kit's own primitives, whose tables give an unknown where a clock or
# enable is unknown. The kit models RVT cells only. The LVT and SLVT cells behave the same, so their
# models are copies under the other names, with the shared primitives left out of the copies. Every
# flop and latch output gets 10 ps of delay: without it a flop behind a clock gate, whose clock comes
# a delta later, takes the new value of the flop before it.
$(SCAN_SIM)/kit_cells.v: $(SCAN_CELL_MODELS)
	@mkdir -p $(@D)
	rm -f $@.new
	for vt in R L SL; do \
	  awk -v vt=$$vt 'vt != "R" && /^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $^ | \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/^\tbuf (\(QN*\), \(int_fwire_IQN*\));/\tassign #0.01 \1 = \2;/' >> $@.new; \
	done
	mv $@.new $@

# The layouts are read as they stand and never rebuilt from here: each DEF is copied, and the copy
# is replaced only when the layout has changed, so that the steps below rerun for that alone.
.PHONY: scan-layouts
scan-layouts:
	@mkdir -p $(SCAN_SIM)/$(SCAN_STAGE)
	@for pair in rib_partition:$(SCAN_PARTITION_DEF) tarbert_rib:$(SCAN_TOP_DEF); do \
	  name=$${pair%%:*}; def=$${pair#*:}; copy=$(SCAN_SIM)/$(SCAN_STAGE)/$$name.def; \
	  if [ ! -f $$def ]; then echo "no layout $$def"; rm -f $$copy; continue; fi; \
	  cp $$def $$copy.new; \
	  if cmp -s $$copy.new $$copy; then rm $$copy.new; else mv $$copy.new $$copy; echo "$$def is new"; fi; \
	done

$(SCAN_SIM)/$(SCAN_STAGE)/rib_partition.def $(SCAN_SIM)/$(SCAN_STAGE)/tarbert_rib.def: scan-layouts
	@test -f $@ || { echo "$@: the layout is missing"; exit 1; }

# netlists from the layouts
$(SCAN_SIM)/$(SCAN_STAGE)/rib_partition.v: $(SCAN_SIM)/$(SCAN_STAGE)/rib_partition.def $(SCAN_SCRIPTS)/netlist.tcl
	NETLIST_LEFS="$(SCAN_CELL_LEFS) $(ASAP7_PLATFORM)/lef/fakeram_256x64.lef" NETLIST_DEF=$< NETLIST_VERILOG=$@ \
	  openroad -exit -no_init -threads $(SCAN_THREADS) $(SCAN_SCRIPTS)/netlist.tcl > $(@D)/rib_partition_netlist.log 2>&1

$(SCAN_SIM)/$(SCAN_STAGE)/tarbert_rib.v: $(SCAN_SIM)/$(SCAN_STAGE)/tarbert_rib.def $(SCAN_SCRIPTS)/netlist.tcl
	NETLIST_LEFS="$(SCAN_CELL_LEFS) $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef $(SCAN_PARTITION_LEF)" \
	  NETLIST_DEF=$< NETLIST_VERILOG=$@ \
	  openroad -exit -no_init -threads $(SCAN_THREADS) $(SCAN_SCRIPTS)/netlist.tcl > $(@D)/tarbert_rib_netlist.log 2>&1

# chain map of a level (order, inversions and clock gates of every stage) and its scan report
scan_map = python3 $(SCAN_SCRIPTS)/chains.py --top $(1) --chains $(2) --json $(@D)/chains.json \
  --params $(@D)/chain_params.svh --probes $(@D)/chain_probes.svh --memory $(@D)/stages.memh \
  --report $(@D)/scan_report.txt $(3)

$(SCAN_SIM)/$(SCAN_STAGE)/partition/stages.memh: $(SCAN_SIM)/$(SCAN_STAGE)/rib_partition.v $(SCAN_SCRIPTS)/chains.py
	@mkdir -p $(@D)
	$(call scan_map,rib_partition,8,$<) > $(@D)/chains.log 2>&1 || { cat $(@D)/chains.log; exit 1; }
	cat $(@D)/chains.log

$(SCAN_SIM)/$(SCAN_STAGE)/top/stages.memh: $(SCAN_SIM)/$(SCAN_STAGE)/tarbert_rib.v $(SCAN_SIM)/$(SCAN_STAGE)/rib_partition.v \
  $(SCAN_SCRIPTS)/chains.py
	@mkdir -p $(@D)
	$(call scan_map,tarbert_rib,36,$(filter %.v,$^)) > $(@D)/chains.log 2>&1 || { cat $(@D)/chains.log; exit 1; }
	cat $(@D)/chains.log

# testbenches
scan_build = verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(SCAN_THREADS) --threads 1 --output-groups 8 \
  -I$(SCAN_SCRIPTS) -I$(dir $(@D)) -Mdir $(@D) -o scan_tb --top-module $(1) $(2) > $(dir $(@D))build.log 2>&1 \
  || { tail -n 30 $(dir $(@D))build.log; exit 1; }

$(SCAN_SIM)/$(SCAN_STAGE)/partition/obj/scan_tb: $(SCAN_SIM)/$(SCAN_STAGE)/partition/stages.memh $(SCAN_SIM)/cells.v \
  models/fakeram_256x64.sv $(SCAN_SCRIPTS)/partition_scan_tb.sv $(SCAN_SCRIPTS)/chain_model.svh
	$(call scan_build,partition_scan_tb,$(SCAN_SIM)/cells.v models/fakeram_256x64.sv \
	  $(SCAN_SIM)/$(SCAN_STAGE)/rib_partition.v $(SCAN_SCRIPTS)/partition_scan_tb.sv)

$(SCAN_SIM)/$(SCAN_STAGE)/top/obj/scan_tb: $(SCAN_SIM)/$(SCAN_STAGE)/top/stages.memh $(SCAN_SIM)/cells.v \
  models/fakeram_256x64.sv models/fakeregfile_128x64.sv $(SCAN_SCRIPTS)/top_scan_tb.sv $(SCAN_SCRIPTS)/chain_model.svh
	$(call scan_build,top_scan_tb,$(SCAN_SIM)/cells.v models/fakeram_256x64.sv models/fakeregfile_128x64.sv \
	  $(SCAN_SIM)/$(SCAN_STAGE)/rib_partition.v $(SCAN_SIM)/$(SCAN_STAGE)/tarbert_rib.v $(SCAN_SCRIPTS)/top_scan_tb.sv)

# runs start from a random state; a run passes on exit 0 with the line SCAN PASS
scan_run = cd $(1) && ./obj/scan_tb +stages=stages.memh +seed=$(SCAN_SEED) +verilator+seed+$(SCAN_SEED) \
  +verilator+rand+reset+2 > scan.log 2>&1; status=$$?; grep -v '^- ' scan.log | tail -n 16; \
  [ $$status -eq 0 ] && grep -qx 'SCAN PASS' scan.log && ! grep -q 'SCAN FAIL' scan.log

.PHONY: scan-partition scan-top
scan-partition: $(SCAN_SIM)/$(SCAN_STAGE)/partition/obj/scan_tb
	$(call scan_run,$(SCAN_SIM)/$(SCAN_STAGE)/partition)

scan-top: $(SCAN_SIM)/$(SCAN_STAGE)/top/obj/scan_tb
	$(call scan_run,$(SCAN_SIM)/$(SCAN_STAGE)/top)

# lockup latch cases: copies of the level's top whose chains keep the flops of each clock tree together,
# with a lockup latch at each change of tree (good), one left out (missing), a link cut behind a latch
# (cut), a latch between two flops of one tree (extra), and a latch on the clock of the wrong tree (clock)
SCAN_LOCKUP = $(SCAN_SIM)/$(SCAN_STAGE)/lockup
SCAN_LOCKUP_FAULTS = missing cut extra clock

$(SCAN_LOCKUP)/%/tarbert_rib.v: $(SCAN_SIM)/$(SCAN_STAGE)/tarbert_rib.v $(SCAN_SCRIPTS)/lockup_cases.py
	@mkdir -p $(@D)
	PYTHONPATH=$(SCAN_SCRIPTS) python3 $(SCAN_SCRIPTS)/lockup_cases.py --case $* --output $@ $< > $(@D)/case.log

# the chain walk must stop on each faulty copy and leave no report
.PHONY: scan-lockup-faults
scan-lockup-faults: $(foreach case,$(SCAN_LOCKUP_FAULTS),$(SCAN_LOCKUP)/$(case)/tarbert_rib.v) \
  $(SCAN_SIM)/$(SCAN_STAGE)/rib_partition.v
	@for case in $(SCAN_LOCKUP_FAULTS); do \
	  folder=$(SCAN_LOCKUP)/$$case; \
	  python3 $(SCAN_SCRIPTS)/chains.py --top tarbert_rib --chains 36 --json $$folder/chains.json \
	    --params $$folder/chain_params.svh --probes $$folder/chain_probes.svh --memory $$folder/stages.memh \
	    --report $$folder/scan_report.txt $$folder/tarbert_rib.v $(SCAN_SIM)/$(SCAN_STAGE)/rib_partition.v \
	    > $$folder/chains.log 2>&1; \
	  status=$$?; echo "$$case: exit $$status, $$(tail -n 1 $$folder/chains.log)"; \
	  if [ $$status -ne 1 ] || ! grep -q '^scan chain error' $$folder/chains.log || [ -f $$folder/scan_report.txt ]; then \
	    echo "$$case: the chain walk did not stop"; exit 1; \
	  fi; \
	done

$(SCAN_LOCKUP)/good/stages.memh: $(SCAN_LOCKUP)/good/tarbert_rib.v $(SCAN_SIM)/$(SCAN_STAGE)/rib_partition.v \
  $(SCAN_SCRIPTS)/chains.py
	$(call scan_map,tarbert_rib,36,$(filter %.v,$^)) > $(@D)/chains.log 2>&1 || { cat $(@D)/chains.log; exit 1; }
	cat $(@D)/chains.log

$(SCAN_LOCKUP)/good/obj/scan_tb: $(SCAN_LOCKUP)/good/stages.memh $(SCAN_SIM)/cells.v \
  models/fakeram_256x64.sv models/fakeregfile_128x64.sv $(SCAN_SCRIPTS)/top_scan_tb.sv $(SCAN_SCRIPTS)/chain_model.svh
	$(call scan_build,top_scan_tb,$(SCAN_SIM)/cells.v models/fakeram_256x64.sv models/fakeregfile_128x64.sv \
	  $(SCAN_SIM)/$(SCAN_STAGE)/rib_partition.v $(SCAN_LOCKUP)/good/tarbert_rib.v $(SCAN_SCRIPTS)/top_scan_tb.sv)

# the good copy shifted and captured like the top
.PHONY: scan-lockup
scan-lockup: $(SCAN_LOCKUP)/good/obj/scan_tb
	$(call scan_run,$(SCAN_LOCKUP)/good)

# The ingest reset's asynchronous copies may reach only the tready ports and the first flops of its
# clocked copies, which the crossing check cannot show because its search stops at the synchronizers.
# The check reads the final top netlist, or the synthesized one with RESET_PATHS_STAGE=synth.
RESET_PATHS_STAGE = final
RESET_PATHS_NETLIST = $(if $(filter final,$(RESET_PATHS_STAGE)),$(TOP_RESULTS)/6_final.v,$(TOP)/1_synth.v)
RESET_PATHS_LEFS = $(filter-out %tech_1x_201209.lef,$(SCAN_CELL_LEFS)) $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef \
  $(TOP_VIEWS)/rib_partition.lef

.PHONY: reset-paths
reset-paths:
	python3 scripts/reset_paths/reset_paths.py --netlist $(RESET_PATHS_NETLIST) --top tarbert_rib --lef $(RESET_PATHS_LEFS) \
	  --from 'u_core_rst_ingest_sync.second_q*' 'u_ingest_rst_ingest_sync.second_q*' \
	  --allow 'u_core_rst_ingest_clocked.first_q*/D' 'u_ingest_rst_ingest_clocked.first_q*/D' 'ingest*_tready'
