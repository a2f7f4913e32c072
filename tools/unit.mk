# the unit bench of the transform with Poppy, on rtl/ or on any other copy of rib_transform.sv
UNIT = build/unit
UNIT_SEED = 1
UNIT_TRANSFORM_BENCH = tb/rib_transform_tb.sv
UNIT_TRANSFORM_SUPPORT = models/ICGx1_ASAP7_75t_R.sv
UNIT_OPTIONS = --top rib_transform_tb --seed $(UNIT_SEED) --timescale 1ns/1ps --threads 1 --build-threads 1

# a run passes on exit 0 with the line UNIT PASS
unit_run = mkdir -p $(2) && $(SIMULATOR) sim $(1) $(UNIT_OPTIONS) > $(2)/unit.log 2>&1; status=$$?; \
  tail -n 8 $(2)/unit.log; [ $$status -eq 0 ] && grep -qx 'UNIT PASS' $(2)/unit.log

.PHONY: unit-transform unit-transform-variant
unit-transform:
	$(call unit_run,rtl/rib_transform.sv rtl/rib_clock_gate.sv $(UNIT_TRANSFORM_SUPPORT) $(UNIT_TRANSFORM_BENCH),$(UNIT)/transform)

# make unit-transform-variant UNIT_TRANSFORM_RTL=path, with the log in UNIT_VARIANT_OUT
UNIT_TRANSFORM_RTL =
UNIT_VARIANT_OUT = $(UNIT)/variant

unit-transform-variant:
	$(if $(UNIT_TRANSFORM_RTL),,$(error UNIT_TRANSFORM_RTL names no copy of rib_transform.sv))
	test -f $(UNIT_TRANSFORM_RTL)
	$(call unit_run,$(UNIT_TRANSFORM_RTL) rtl/rib_clock_gate.sv $(UNIT_TRANSFORM_SUPPORT) \
	  $(UNIT_TRANSFORM_BENCH),$(UNIT_VARIANT_OUT))
