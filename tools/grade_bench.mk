# the locked testbench at the 1.1 GHz grade's clocks, through tests/bench/grade_clocks_tb.sv, in Poppy
GRADE_BENCH = build/grade_bench
GRADE_PERIOD_NS = 0.909
GRADE_INGEST_NS = 1.333
GRADE_TEST_NS = 2.5
GRADE_MIN_FIGURE = 2.4
GRADE_RUN_SECONDS = 120

# the design's files, the models that sign-off gives its memory macros, the kit cells that the RTL
# places, then the testbench
grade_design = $(shell python3 -c 'import json; d = json.load(open("designs/tarbert_rib.json")); print(*d$(1))')
GRADE_MEMORY_MODELS = models/fakeram_256x64.sv models/fakeregfile_128x64.sv
GRADE_CELL_MODELS = models/AND2x2_ASAP7_75t_R.sv models/AO22x1_ASAP7_75t_R.sv models/ICGx1_ASAP7_75t_R.sv
GRADE_SOURCES = $(call grade_design,["files"]) $(GRADE_MEMORY_MODELS) $(GRADE_CELL_MODELS) \
  $(call grade_design,["bench"]["files"]) tests/bench/grade_clocks_tb.sv
GRADE_RUNS = $(patsubst +test=%,%,$(call grade_design,["bench"]["plusargs"]))

GRADE_OPTIONS = --top grade_clocks_tb --timescale 1ns/1ps --threads 1 --build-threads 4 --cache $(GRADE_BENCH)/cache \
  +period_ns=$(GRADE_PERIOD_NS) +ingest_ns=$(GRADE_INGEST_NS) +test_ns=$(GRADE_TEST_NS)

# The first run builds the image into the cache and the others reuse it. A run passes on exit 0 with
# BENCH PASS, no BENCH FAIL and no ERROR line (each $error prints one).
grade_periods = awk '$$1 == "GRADE" && $$2 == "$(1)" { print ($$3 == 0 ? "-" : $$5 == $$7 ? $$5 : $$5 "-" $$7); found = 1 } \
  END { if (!found) print "missing" }' $(2)

.PHONY: grade-bench
grade-bench:
	@rm -rf $(GRADE_BENCH) && mkdir -p $(GRADE_BENCH)/logs
	@failed=0; figure=missing; \
	printf '%-14s %-6s %-10s %-10s %-10s %s\n' run result clk_core clk_ingest clk_test points_per_cycle; \
	for run in $(GRADE_RUNS); do \
	  log=$(GRADE_BENCH)/logs/$$run.log; \
	  timeout $(GRADE_RUN_SECONDS) $(SIMULATOR) sim $(GRADE_SOURCES) $(GRADE_OPTIONS) +test=$$run > $$log 2>&1; \
	  status=$$?; result=pass; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log || grep -q '^ERROR' $$log; then \
	    result=FAIL; failed=1; \
	  fi; \
	  core=$$($(call grade_periods,clk_core,$$log)); \
	  ingest=$$($(call grade_periods,clk_ingest,$$log)); \
	  test=$$($(call grade_periods,clk_test,$$log)); \
	  if [ $$core = missing ] || [ $$ingest = missing ] || [ $$test = missing ]; then result=FAIL; failed=1; fi; \
	  rate=; \
	  if [ $$run = workload ]; then \
	    rate=$$(awk '$$1 == "FIGURE" && $$2 == "points_per_cycle" { value = $$3 } END { print (value == "" ? "missing" : value) }' $$log); \
	    figure=$$rate; \
	  fi; \
	  printf '%-14s %-6s %-10s %-10s %-10s %s\n' $$run $$result $$core $$ingest $$test "$$rate"; \
	done; \
	if ! awk -v value=$$figure -v bound=$(GRADE_MIN_FIGURE) 'BEGIN { exit !(value ~ /^[0-9.]+$$/ && value + 0 >= bound) }'; then \
	  echo "workload points_per_cycle $$figure, under $(GRADE_MIN_FIGURE) or missing"; failed=1; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "GRADE BENCH FAIL (logs in $(GRADE_BENCH)/logs)"; exit 1; fi; \
	echo "GRADE BENCH PASS at clk_core $(GRADE_PERIOD_NS) ns, clk_ingest $(GRADE_INGEST_NS) ns, clk_test $(GRADE_TEST_NS) ns"
