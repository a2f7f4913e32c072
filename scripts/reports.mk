# runs the reports read, and the commit each was made from, by default the checkout's own
REPORTS_SIGNOFF = $(SIGNOFF_RUNS)
REPORTS_SIGNOFF_COMMIT ?= $(shell git rev-parse --short=7 HEAD)
REPORTS_MEASURE = $(MEASURE)/routed
REPORTS_MEASURE_COMMIT ?= $(REPORTS_SIGNOFF_COMMIT)

# Sign-off configurations are named level, variant and grade, such as rib_partition-eco1-1100mhz, and each
# run lies in the folder of its name. The layouts are the DEFs that the runs list as their inputs.
REPORTS_VARIANT =
REPORTS_PARTITION_DEF = $(PARTITION)/6_final.def
REPORTS_TOP_DEF = $(TOP)/6_final.def
reports_def = $(if $(filter rib_partition,$(1)),$(REPORTS_PARTITION_DEF),$(REPORTS_TOP_DEF))
reports_handoff = $(if $(filter rib_partition,$(1)),$(PARTITION_HANDOFF),$(TOP_HANDOFF))

# contents
REPORTS_LEVELS = rib_partition tarbert_rib
REPORTS_MODES = func shift capture
REPORTS_CORNERS = slow fast
REPORTS_PATHS = 5
REPORTS_IR_TOTAL_PCT = 3
REPORTS_SUPPLY = 0.7
REPORTS_PICTURE_KB = 150

# the 1.1 GHz grade's reports, from its own sign-off runs, in a folder of their own under each level's reports
REPORTS_GRADE = $(GRADE)
REPORTS_GRADE_FOLDER = reports/grade$(REPORTS_GRADE)

# Only the functional SDC changes with the grade, so the flat sessions of shift and capture serve both grades.
REPORTS_GRADE_FLAT_MODES = func$(REPORTS_GRADE) shift capture

# memories whose views are typical only, so that slack that rests on them is an estimate
REPORTS_ESTIMATE_MACROS = fakeram_256x64 fakeregfile_128x64

# The sign-off report's sources are compared with the named commit, and its layouts with the DEFs in build/,
# so a report never quotes a run of other files. Like the own checks, no rule names another stage's results.
reports_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k

.PHONY: reports reports-hold reports-ir reports-scan reports-hold-grade reports-ir-grade
reports:
	rm -rf $(PARTITION_HANDOFF)/reports $(TOP_HANDOFF)/reports
	$(reports_make) reports-hold reports-ir reports-scan reports-hold-grade reports-ir-grade

# the chains as the scan check of the routed levels traced them: the partition's 8, and all 36 at the top
reports-scan:
	@mkdir -p $(PARTITION_HANDOFF)/reports $(TOP_HANDOFF)/reports
	cp $(SCAN_SIM)/final/partition/scan_report.txt $(PARTITION_HANDOFF)/reports/scan_report.txt
	cp $(SCAN_SIM)/final/top/scan_report.txt $(TOP_HANDOFF)/reports/scan_report.txt

reports-hold:
	status=0; \
	$(foreach level,$(REPORTS_LEVELS),python3 scripts/reports/hold.py --level $(level) --run $(level)$(REPORTS_VARIANT) \
	    --signoff $(REPORTS_SIGNOFF)/$(level)$(REPORTS_VARIANT) --signoff-commit $(REPORTS_SIGNOFF_COMMIT) \
	    --flat $(REPORTS_MEASURE)/flat --flat-commit $(REPORTS_MEASURE_COMMIT) \
	    --def $(call reports_def,$(level)) --top-def $(REPORTS_TOP_DEF) --partition-def $(REPORTS_PARTITION_DEF) \
	    --estimate-masters $(REPORTS_ESTIMATE_MACROS) --modes $(REPORTS_MODES) --corners $(REPORTS_CORNERS) \
	    --paths $(REPORTS_PATHS) --out $(call reports_handoff,$(level))/reports || status=1;) \
	exit $$status

reports-hold-grade:
	status=0; \
	$(foreach level,$(REPORTS_LEVELS),python3 scripts/reports/hold.py --level $(level) --run $(level)$(REPORTS_VARIANT)$(REPORTS_GRADE) \
	    --signoff $(REPORTS_SIGNOFF)/$(level)$(REPORTS_VARIANT)$(REPORTS_GRADE) --signoff-commit $(REPORTS_SIGNOFF_COMMIT) \
	    --flat $(REPORTS_MEASURE)/flat --flat-commit $(REPORTS_MEASURE_COMMIT) \
	    --def $(call reports_def,$(level)) --top-def $(REPORTS_TOP_DEF) --partition-def $(REPORTS_PARTITION_DEF) \
	    --estimate-masters $(REPORTS_ESTIMATE_MACROS) --modes $(REPORTS_MODES) --flat-modes $(REPORTS_GRADE_FLAT_MODES) \
	    --corners $(REPORTS_CORNERS) --paths $(REPORTS_PATHS) --out $(call reports_handoff,$(level))/$(REPORTS_GRADE_FOLDER) || status=1;) \
	exit $$status

reports_ir = python3 scripts/reports/ir.py --levels $(REPORTS_LEVELS) \
  --shares $(MEASURE_IR_PARTITION_PCT) $(MEASURE_IR_TOP_PCT) --total $(REPORTS_IR_TOTAL_PCT) \
  --scale $(MEASURE_POWER_SCALE) --supply $(REPORTS_SUPPLY) --signoff $(REPORTS_SIGNOFF) \
  --signoff-commit $(REPORTS_SIGNOFF_COMMIT) --shift $(REPORTS_MEASURE)/ir --shift-commit $(REPORTS_MEASURE_COMMIT) \
  $(if $(REPORTS_VARIANT),--variant=$(REPORTS_VARIANT)) --defs $(REPORTS_PARTITION_DEF) $(REPORTS_TOP_DEF) \
  --handoff $(PARTITION_HANDOFF) $(TOP_HANDOFF) \
  --lefs $(MEASURE_VIEWS)/rib_partition.lef $(MEASURE_KIT_LEF)/fakeregfile_128x64.lef \
  --outline-masters rib_partition fakeregfile_128x64 --picture-limit-kb $(REPORTS_PICTURE_KB)

reports-ir:
	$(reports_ir)

# the shift drop is the same own check as for 1.0 GHz, since the grade leaves the shift clocks as they are
reports-ir-grade:
	$(reports_ir) --grade=$(REPORTS_GRADE) --reports $(REPORTS_GRADE_FOLDER)
