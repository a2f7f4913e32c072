# ECO 1's own checks, hand-off set and reports: the patched partition in all four copies, inside release
# 1.1's top, whose GDS holds the patched partition. Each target runs the release's own rules in a make of its
# own, with the variables below pointing them at the ECO's layouts and at folders under $(ECO1_OUTPUT).

# layouts and sources
ECO1_PARTITION_LAYOUT = $(ECO1)/rib_partition
ECO1_PARTITION_RESULTS = $(ECO1_PARTITION_LAYOUT)/results/asap7/rib_partition/base
ECO1_TOP_LAYOUT = $(ECO1)/tarbert_rib
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))

# results
ECO1_OUTPUT = $(ECO1)
ECO1_HANDOFF = $(ECO1_OUTPUT)/handoff
ECO1_CHECKS = $(ECO1_OUTPUT)/checks

# names of the sign-off runs and of the stages that wrote the layouts
ECO1_VARIANT = -eco1
ECO1_PARTITION_STAGE = eco1-partition
ECO1_TOP_STAGE = eco1-top
ECO1_RELEASE = release 1.2, ECO 1 (the vehicle-body cut) on the layouts of release 1.1

# commits of the sign-off runs and of the own checks that the reports quote
ECO1_SIGNOFF_COMMIT ?= $(shell git rev-parse --short=7 HEAD)
ECO1_CHECKS_COMMIT ?= $(ECO1_SIGNOFF_COMMIT)

# The top's database, netlist and constraints stay the release's (TOP), and only its partition views,
# hand-off folders and GDS change.
ECO1_HANDOFF_SETTINGS = HANDOFF_RELEASE='$(ECO1_RELEASE)' TOP_VIEWS=$(ECO1_PARTITION_LAYOUT) \
  PARTITION_HANDOFF_RESULTS=$(ECO1_PARTITION_RESULTS) PARTITION_HANDOFF_VIEWS=$(ECO1_PARTITION_LAYOUT) \
  PARTITION_HANDOFF=$(ECO1_HANDOFF)/rib_partition PARTITION_HANDOFF_LOGS=$(ECO1_HANDOFF)/logs/rib_partition \
  PARTITION_HANDOFF_STAMP=$(ECO1_HANDOFF)/stamps/rib_partition \
  PARTITION_LAYOUT_STAGE=$(ECO1_PARTITION_STAGE) PARTITION_VIEWS_STAGE=$(ECO1_PARTITION_STAGE) \
  TOP_HANDOFF=$(ECO1_HANDOFF)/tarbert_rib TOP_HANDOFF_LOGS=$(ECO1_HANDOFF)/logs/tarbert_rib \
  TOP_HANDOFF_STAMP=$(ECO1_HANDOFF)/stamps/tarbert_rib \
  TOP_HANDOFF_GDS=$(ECO1_TOP_LAYOUT)/6_final.gds TOP_GDS_STAGE=$(ECO1_TOP_STAGE)

ECO1_MEASURE_SETTINGS = MEASURE=$(ECO1_OUTPUT)/measure MEASURE_STAGE=routed \
  MEASURE_PARTITION_DEF=$(ECO1_PARTITION_LAYOUT)/6_final.def MEASURE_TOP_DEF=$(ECO1_TOP_LAYOUT)/6_final.def \
  MEASURE_VIEWS=$(ECO1_PARTITION_LAYOUT) \
  MEASURE_PARTITION_NETLIST=$(ECO1_HANDOFF)/rib_partition/rib_partition.v \
  MEASURE_PARTITION_SPEF=$(ECO1_HANDOFF)/rib_partition/rib_partition_slow.spef \
  MEASURE_TOP_NETLIST=$(ECO1_HANDOFF)/tarbert_rib/tarbert_rib.v \
  MEASURE_TOP_SPEF=$(ECO1_HANDOFF)/tarbert_rib/tarbert_rib_slow.spef \
  MEASURE_VIEW_HANDOFF=$(ECO1_HANDOFF)/tarbert_rib MEASURE_VIEW_PARTITION_HANDOFF=$(ECO1_HANDOFF)/rib_partition

ECO1_SCAN_SETTINGS = SCAN_SIM=$(ECO1_OUTPUT)/scan_sim SCAN_STAGE=final \
  SCAN_PARTITION_DEF=$(ECO1_PARTITION_RESULTS)/6_final.def SCAN_TOP_DEF=$(TOP_RESULTS)/6_final.def \
  SCAN_PARTITION_LEF=$(ECO1_PARTITION_LAYOUT)/rib_partition.lef \
  XCHECK_SIM=$(ECO1_OUTPUT)/scan_sim XCHECK_STAGE=final XCHECK_RTL='$(ECO1_RTL)'

ECO1_REPORTS_SETTINGS = REPORTS_VARIANT=$(ECO1_VARIANT) \
  REPORTS_PARTITION_DEF=$(ECO1_PARTITION_LAYOUT)/6_final.def REPORTS_TOP_DEF=$(ECO1_TOP_LAYOUT)/6_final.def \
  REPORTS_SIGNOFF_COMMIT=$(ECO1_SIGNOFF_COMMIT) REPORTS_MEASURE_COMMIT=$(ECO1_CHECKS_COMMIT)

# The hand-off sessions take THREADS each, and they run beside the scan and four-state checks.
ECO1_THREADS = 2

# each recipe names $(MAKE) itself, so that make -n shows the steps of the make below
ECO1_MAKE_ARGUMENTS = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(ECO1_THREADS) \
  $(ECO1_HANDOFF_SETTINGS) $(ECO1_MEASURE_SETTINGS) $(ECO1_SCAN_SETTINGS) $(ECO1_REPORTS_SETTINGS)

# The partition's floorplan check reads the database in the flow's results folder. Only that step is given
# the ECO's folder, since the partition's layout rules name their targets in it.
ECO1_SETTINGS_floorplan-check-partition = PARTITION_RESULTS=$(ECO1_PARTITION_RESULTS)

# own checks
# The hand-off views come first, since flat timing and the view check read the netlists, parasitics and the
# top's timing model from them. The scan and four-state checks share one simulation folder, so they take turns.
ECO1_OWN_CHECKS = measure measure-views scan-partition scan-top xcheck-rtl xcheck-netlist \
  floorplan-check-partition floorplan-check-top
ECO1_STEPS = handoff $(ECO1_OWN_CHECKS)

.PHONY: eco1-own-checks $(addprefix eco1-step-,$(ECO1_STEPS))
$(addprefix eco1-step-,$(ECO1_STEPS)): eco1-step-%:
	@mkdir -p $(ECO1_CHECKS)
	@start=$$(date +%s); \
	if $(MAKE) $(ECO1_MAKE_ARGUMENTS) $(ECO1_SETTINGS_$*) $* > $(ECO1_CHECKS)/$*.log 2>&1; then result=passed; else result=failed; fi; \
	seconds=$$(($$(date +%s) - start)); \
	echo "$$result $$seconds" > $(ECO1_CHECKS)/$*.result; \
	echo "$*: $$result in $$seconds s ($(ECO1_CHECKS)/$*.log)"

eco1-step-measure eco1-step-measure-views: | eco1-step-handoff
eco1-step-scan-top: | eco1-step-scan-partition
eco1-step-xcheck-netlist: | eco1-step-scan-top

# a step that did not run counts as failed, and any failure fails the whole
eco1-own-checks:
	@rm -f $(addprefix $(ECO1_CHECKS)/,$(addsuffix .result,$(ECO1_STEPS)))
	@-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j 3 $(addprefix eco1-step-,$(ECO1_STEPS))
	@passed=0; \
	failed=0; \
	for step in $(ECO1_STEPS); do \
	  read result seconds < $(ECO1_CHECKS)/$$step.result 2> /dev/null || result="did not run"; \
	  echo "$$step: $$result"; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done > $(ECO1_CHECKS)/summary.txt; \
	echo "$$passed passed, $$failed failed" >> $(ECO1_CHECKS)/summary.txt; \
	cat $(ECO1_CHECKS)/summary.txt; \
	test $$failed -eq 0

# hand-off set of release 1.2: the patched partition's views, and the released top's with the merged GDS
.PHONY: eco1-handoff
eco1-handoff:
	$(MAKE) $(ECO1_MAKE_ARGUMENTS) handoff
	@grep -H '^# release' $(ECO1_HANDOFF)/rib_partition/manifest.tsv $(ECO1_HANDOFF)/tarbert_rib/manifest.tsv

# hold and drop reports of both levels at both grades, from the ECO's sign-off runs and own checks
.PHONY: eco1-reports
eco1-reports:
	$(MAKE) $(ECO1_MAKE_ARGUMENTS) reports

# The partition's timing views against the release's, arc by arc. The listing fails only on a pin or
# arc that one view lacks, or on a view it cannot read.
ECO1_REFERENCE_VIEWS = $(PARTITION)
ECO1_VIEW_CORNERS = slow typical fast

.PHONY: eco1-compare-views eco1-compare-lef
eco1-compare-views:
	@mkdir -p $(ECO1_CHECKS)
	@status=0; \
	for corner in $(ECO1_VIEW_CORNERS); do \
	  python3 scripts/compare_views.py $(ECO1_REFERENCE_VIEWS)/rib_partition_$$corner.lib \
	    $(ECO1_PARTITION_LAYOUT)/rib_partition_$$corner.lib --listing $(ECO1_CHECKS)/views_$$corner.tsv \
	    > $(ECO1_CHECKS)/views_$$corner.txt 2>&1 || status=1; \
	  cat $(ECO1_CHECKS)/views_$$corner.txt; \
	done; \
	exit $$status

# the top's floorplan and routing rest on the partition's abstract, which the ECO must leave as it was
eco1-compare-lef:
	cmp $(ECO1_REFERENCE_VIEWS)/rib_partition.lef $(ECO1_PARTITION_LAYOUT)/rib_partition.lef
	@echo "$(ECO1_PARTITION_LAYOUT)/rib_partition.lef equals $(ECO1_REFERENCE_VIEWS)/rib_partition.lef"
