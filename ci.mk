# steps of the landing check; each runs whatever the steps before it gave
CI = build/ci
CI_STEPS = model top_function partition_function grade_function transform_unit partition_place \
  partition_floorplan partition_equivalence partition_early grade_partition_early top_synthesis top_reset_paths top_early \
  grade_top_early

# the reference model's self-test, and the committed cases against a fresh run of their generator
ci_model = python3 model/rib_model.py --self-test && python3 tests/gen_cases.py --check

# function: locks, design files, testbench, mutants and coverage of the top, which holds the
# partitions, and the partitions tested where they stand in it
ci_top_function = signoff run signoff/tarbert_rib.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI)/top_function
ci_partition_function = signoff run signoff/rib_partition.toml -j $(THREADS) --only lock,design,bench --out $(CI)/partition_function

# the same at the 1.1 GHz grade
ci_grade_function = signoff run signoff/tarbert_rib.toml -D grade=$(GRADE) -j $(THREADS) --only lock,design,bench \
  --out $(CI)/grade_top_function && signoff run signoff/rib_partition.toml -D grade=$(GRADE) -j $(THREADS) \
  --only lock,design,bench --out $(CI)/grade_partition_function

# the unit bench of the transform's body cut and marker mask at the ports of rib_transform
ci_transform_unit = $(MAKE) --no-print-directory unit-transform

# the partition through placement and repair, which ends in the placement checks
ci_partition_place = $(MAKE) --no-print-directory -j 1 place-partition
ci_partition_equivalence = $(MAKE) --no-print-directory -j 1 equivalence-partition

# the placed partition and its settings against the floorplan and scan targets
ci_partition_floorplan = CHECK_LEVEL=rib_partition CHECK_DB=$(PARTITION_RESULTS)/3_6_place_repair_timing.odb \
  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# constraints and taps of each level in every mode and corner, with the
# memory views that sign-off reads
ci_partition_early = $(MAKE) --no-print-directory -j 1 power-views && \
  signoff run signoff/rib_partition.toml -j $(THREADS) --early $(PARTITION)/3_place.def --out $(CI)/partition_early
ci_grade_partition_early = signoff run signoff/rib_partition.toml -D grade=$(GRADE) -j $(THREADS) \
  --early $(PARTITION)/3_place.def --out $(CI)/grade_partition_early
# the top against the placed partition's views, since the routed ones take the whole partition flow
ci_top_synthesis = $(MAKE) --no-print-directory -j 1 views-partition-placed && \
  $(MAKE) --no-print-directory -j 1 synth-top TOP_VIEWS=$(PARTITION_PLACED_VIEWS)
ci_top_reset_paths = $(MAKE) --no-print-directory reset-paths RESET_PATHS_STAGE=synth TOP_VIEWS=$(PARTITION_PLACED_VIEWS)
ci_top_early = $(MAKE) --no-print-directory -j 1 power-views && \
  signoff run signoff/tarbert_rib.toml -j $(THREADS) -D partition_views=$(PARTITION_PLACED_VIEWS) \
  --early $(TOP)/1_synth.v --out $(CI)/top_early
ci_grade_top_early = signoff run signoff/tarbert_rib.toml -D grade=$(GRADE) -j $(THREADS) \
  -D partition_views=$(PARTITION_PLACED_VIEWS) --early $(TOP)/1_synth.v --out $(CI)/grade_top_early

# two lanes side by side: the function checks, and the layout with the checks
# that read it, each in order
ci-top_function: | ci-model
ci-partition_function: | ci-top_function
ci-grade_function: | ci-partition_function
ci-transform_unit: | ci-grade_function
ci-partition_floorplan: | ci-partition_place
ci-partition_equivalence: | ci-partition_floorplan
ci-partition_early: | ci-partition_equivalence
ci-grade_partition_early: | ci-partition_early
ci-top_synthesis: | ci-grade_partition_early
ci-top_reset_paths: | ci-top_synthesis
ci-top_early: | ci-top_reset_paths
ci-grade_top_early: | ci-top_early

# a step that fails is counted and the others still run; its log and time stay in build/ci
.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))
$(addprefix ci-,$(CI_STEPS)): ci-%:
	@mkdir -p $(CI)
	@start=$$(date +%s); \
	if ( $(ci_$*) ) > $(CI)/$*.log 2>&1; then result=passed; else result=failed; fi; \
	seconds=$$(($$(date +%s) - start)); \
	echo "$$result $$seconds" > $(CI)/$*.result; \
	echo "$*: $$result in $$seconds s"

ci-steps: $(addprefix ci-,$(CI_STEPS))

# the count is the last line, and any failed step fails the whole
ci:
	@rm -f $(addprefix $(CI)/,$(addsuffix .result,$(CI_STEPS)))
	@$(MAKE) --no-print-directory -j 2 ci-steps
	@passed=0; \
	failed=0; \
	for step in $(CI_STEPS); do \
	  read result seconds < $(CI)/$$step.result || result=failed; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI)/summary; \
	test $$failed -eq 0
