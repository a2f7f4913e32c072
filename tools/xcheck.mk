# four-state check with Poppy: no control output of the top is unknown once reset has ended
XCHECK_SIM = build/scan_sim
XCHECK = $(XCHECK_SIM)/xcheck
XCHECK_SEED = 1
XCHECK_BENCH = scripts/xcheck/xcheck_tb.sv
XCHECK_RTL = $(RTL_FILES)
XCHECK_OPTIONS = --top xcheck_tb --seed $(XCHECK_SEED) --timescale 1ns/1ps --threads 1 --build-threads 1 +seed=$(XCHECK_SEED)

# a run passes on exit 0 with the line XCHECK PASS
xcheck_run = mkdir -p $(2) && $(SIMULATOR) sim $(1) $(XCHECK_OPTIONS) > $(2)/xcheck.log 2>&1; status=$$?; \
  tail -n 8 $(2)/xcheck.log; [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(2)/xcheck.log

.PHONY: xcheck-rtl xcheck-netlist
xcheck-rtl:
	$(call xcheck_run,$(XCHECK_RTL) $(wildcard models/*.sv) $(XCHECK_BENCH),$(XCHECK)/rtl)

# the netlists of the scan shift simulation (make scan-top), from X, with the kit's cells and no timing
XCHECK_STAGE = place
XCHECK_NETLISTS = $(XCHECK_SIM)/$(XCHECK_STAGE)/rib_partition.v $(XCHECK_SIM)/$(XCHECK_STAGE)/tarbert_rib.v

xcheck-netlist: $(XCHECK_NETLISTS) $(XCHECK_SIM)/kit_cells.v
	$(call xcheck_run,-nospecify $(XCHECK_SIM)/kit_cells.v models/fakeram_256x64.sv models/fakeregfile_128x64.sv \
	  $(XCHECK_NETLISTS) $(XCHECK_BENCH),$(XCHECK)/$(XCHECK_STAGE))
