# hand-off views of both levels, each in its own folder, from the signed-off databases
# func-1100mhz is the functional mode of the 1.1 GHz grade, on the same layout
HANDOFF_MODES = func func-1100mhz shift capture
HANDOFF_CORNERS = slow typical fast
handoff_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# The databases are results of earlier stages, whose stamps are remade on every call, so a rule that named
# them would have make redo the layout under it. The stamp of each level hashes them instead, and fails
# on a missing one. A new stamp empties the level's hand-off folder, so that no earlier view stays in it.
define handoff_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -s $$file || { echo "missing hand-off input $$file" >&2; exit 1; }; done
	@{ sha256sum $(1) $(filter-out FORCE,$^); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else rm -rf $(3); mv $@.new $@; fi
endef

# time and peak memory of each session, beside its log
HANDOFF_TIMER = /usr/bin/time -f '%e s %M kB'
handoff_session = $(HANDOFF_TIMER) -o $(1).time $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) $(2) > $(1).log 2>&1

# Parasitics come from OpenROAD's extraction of the final DEF, the one that sign-off runs, since the layout
# tool's own extraction reads more capacitance on the same layout.
# The technology LEF gives cut layers no resistance, so the extraction would take every via as a short.
# These are the platform's via resistances (setRC.tcl) in ohms, V9 as V8.
HANDOFF_VIA_OHMS = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_CELL_LEFS = $(HANDOFF_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(HANDOFF_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
handoff_extraction = $(HANDOFF_TIMER) -o $(1).time openroad -exit -no_init -no_splash -threads $(THREADS) \
  flow/common/handoff_parasitics.tcl > $(1).log 2>&1

HANDOFF_MANIFEST = flow/common/handoff_manifest.py
# a line at the head of each manifest that names the release or ECO of the set
HANDOFF_RELEASE =
handoff_manifest = python3 $(HANDOFF_MANIFEST) $(if $(HANDOFF_RELEASE),--release '$(HANDOFF_RELEASE)')
HANDOFF_SCRIPTS = flow/handoff.mk flow/common/handoff_sdc.tcl flow/common/handoff_parasitics.tcl $(HANDOFF_MANIFEST)

.PHONY: handoff handoff-partition handoff-top
handoff: handoff-partition handoff-top

# partition: the routed layout and the views of the partition flow, unless a later stage replaced them
PARTITION_HANDOFF_RESULTS = $(PARTITION_RESULTS)
PARTITION_HANDOFF_VIEWS = $(PARTITION)
PARTITION_HANDOFF = $(PARTITION)/handoff
PARTITION_HANDOFF_LOGS = $(PARTITION)/logs/handoff
PARTITION_HANDOFF_STAMP = $(PARTITION)/stamps/handoff
PARTITION_HANDOFF_LIBERTY = $(call corner_libraries,SS) $(ASAP7_LIB)/fakeram_256x64.lib
PARTITION_HANDOFF_LEFS = $(HANDOFF_CELL_LEFS) $(HANDOFF_KIT_LEF)/fakeram_256x64.lef
PARTITION_HANDOFF_INPUTS = $(PARTITION_HANDOFF_RESULTS)/6_final.odb $(PARTITION_HANDOFF_RESULTS)/6_final.def $(PARTITION_HANDOFF_RESULTS)/6_final.gds \
  $(PARTITION_HANDOFF_RESULTS)/6_final.v $(PARTITION_HANDOFF_RESULTS)/6_final.spef $(PARTITION_HANDOFF_LEFS) $(PARTITION_HANDOFF_VIEWS)/rib_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_HANDOFF_VIEWS)/rib_partition_$(corner).lib)

# the make targets that wrote the layout and its views, as the manifest names them
PARTITION_LAYOUT_STAGE = finish
PARTITION_VIEWS_STAGE = abstract-partition

PARTITION_HANDOFF_FILES = $(addprefix $(PARTITION_HANDOFF)/rib_partition,.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff-partition: $(PARTITION_HANDOFF)/manifest.tsv

$(PARTITION_HANDOFF_STAMP): $(HANDOFF_SCRIPTS) FORCE
	$(call handoff_stamp,$(PARTITION_HANDOFF_INPUTS),$(LAYOUT_EXE) $(HANDOFF_VIA_OHMS) $(PARTITION_HANDOFF_LIBERTY),$(PARTITION_HANDOFF))

$(PARTITION_HANDOFF)/rib_partition.gds: $(PARTITION_HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(PARTITION_HANDOFF_RESULTS)/6_final.gds $@

$(PARTITION_HANDOFF)/rib_partition.v: $(PARTITION_HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(PARTITION_HANDOFF_RESULTS)/6_final.v $@

$(PARTITION_HANDOFF)/rib_partition.lef: $(PARTITION_HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(PARTITION_HANDOFF_VIEWS)/rib_partition.lef $@

$(PARTITION_HANDOFF)/rib_partition_%.lib: $(PARTITION_HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(PARTITION_HANDOFF_VIEWS)/rib_partition_$*.lib $@

$(addprefix $(PARTITION_HANDOFF)/rib_partition_,$(addsuffix .spef,$(HANDOFF_CORNERS))) &: $(PARTITION_HANDOFF_STAMP)
	@mkdir -p $(@D) $(PARTITION_HANDOFF_LOGS)
	HANDOFF_LEFS="$(PARTITION_HANDOFF_LEFS)" HANDOFF_DEF=$(PARTITION_HANDOFF_RESULTS)/6_final.def \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_VIA_OHMS="$(HANDOFF_VIA_OHMS)" \
	  HANDOFF_SPEF_FILES="$(addprefix $(PARTITION_HANDOFF)/rib_partition_,$(addsuffix .spef,$(HANDOFF_CORNERS)))" \
	  $(call handoff_extraction,$(PARTITION_HANDOFF_LOGS)/parasitics)

$(PARTITION_HANDOFF)/rib_partition_%.sdc: constraints/rib_partition/%.sdc $(PARTITION_HANDOFF_STAMP)
	@mkdir -p $(@D) $(PARTITION_HANDOFF_LOGS)
	HANDOFF_LIBERTY="$(PARTITION_HANDOFF_LIBERTY)" HANDOFF_DB=$(PARTITION_HANDOFF_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(PARTITION_HANDOFF_RESULTS)/6_final.spef HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@ \
	  $(call handoff_session,$(PARTITION_HANDOFF_LOGS)/sdc_$*,flow/common/handoff_sdc.tcl)

$(PARTITION_HANDOFF)/manifest.tsv: $(PARTITION_HANDOFF_FILES)
	$(handoff_manifest) --level rib_partition --out $@ \
	  rib_partition.gds='$(PARTITION_LAYOUT_STAGE) ($(PARTITION_HANDOFF_RESULTS)/6_final.gds)' \
	  rib_partition.v='$(PARTITION_LAYOUT_STAGE) ($(PARTITION_HANDOFF_RESULTS)/6_final.v)' \
	  rib_partition.lef='$(PARTITION_VIEWS_STAGE) ($(PARTITION_HANDOFF_VIEWS)/rib_partition.lef)' \
	  $(foreach corner,$(HANDOFF_CORNERS),rib_partition_$(corner).lib='$(PARTITION_VIEWS_STAGE) ($(PARTITION_HANDOFF_VIEWS)/rib_partition_$(corner).lib)') \
	  $(foreach corner,$(HANDOFF_CORNERS),rib_partition_$(corner).spef='handoff-partition, extraction of 6_final.def') \
	  $(foreach mode,$(HANDOFF_MODES),rib_partition_$(mode).sdc='handoff-partition, constraints/rib_partition/$(mode).sdc on 6_final.odb')

# top
TOP_HANDOFF = $(TOP)/handoff
TOP_HANDOFF_LOGS = $(TOP)/logs/handoff
TOP_HANDOFF_STAMP = $(TOP)/stamps/handoff
top_handoff_liberty = $(call corner_libraries,$(call handoff_kit_corner,$(1))) $(ASAP7_LIB)/fakeregfile_128x64.lib \
  $(TOP_VIEWS)/rib_partition_$(1).lib
TOP_HANDOFF_LEFS = $(HANDOFF_CELL_LEFS) $(HANDOFF_KIT_LEF)/fakeregfile_128x64.lef $(TOP_VIEWS)/rib_partition.lef
# the routed top's GDS, or one that holds other partition layouts merged into the same top
TOP_HANDOFF_GDS = $(TOP_RESULTS)/6_final.gds
TOP_GDS_STAGE = finish
TOP_HANDOFF_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_HANDOFF_GDS) $(TOP_RESULTS)/6_final.v \
  $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc $(TOP_HANDOFF_LEFS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/rib_partition_$(corner).lib)

TOP_HANDOFF_FILES = $(addprefix $(TOP_HANDOFF)/tarbert_rib,.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff-top: $(TOP_HANDOFF)/manifest.tsv

$(TOP_HANDOFF_STAMP): $(HANDOFF_SCRIPTS) flow/common/handoff_liberty.tcl $(TOP_FLOW)/handoff_abstract.tcl FORCE
	$(call handoff_stamp,$(TOP_HANDOFF_INPUTS),$(LAYOUT_EXE) $(HANDOFF_VIA_OHMS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call top_handoff_liberty,$(corner))),$(TOP_HANDOFF))

$(TOP_HANDOFF)/tarbert_rib.gds: $(TOP_HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(TOP_HANDOFF_GDS) $@

$(TOP_HANDOFF)/tarbert_rib.v: $(TOP_HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.v $@

$(TOP_HANDOFF)/tarbert_rib.lef: $(TOP_HANDOFF_STAMP)
	@mkdir -p $(@D) $(TOP_HANDOFF_LOGS)
	HANDOFF_DB=$(TOP_RESULTS)/6_final.odb HANDOFF_LEF=$@ HANDOFF_BLOCK_LAYERS="M1 M2 M3 M4 M5 M6 M7" HANDOFF_SUPPLY_LAYERS="M8 M9" \
	  $(call handoff_session,$(TOP_HANDOFF_LOGS)/abstract,$(TOP_FLOW)/handoff_abstract.tcl)

$(addprefix $(TOP_HANDOFF)/tarbert_rib_,$(addsuffix .spef,$(HANDOFF_CORNERS))) &: $(TOP_HANDOFF_STAMP)
	@mkdir -p $(@D) $(TOP_HANDOFF_LOGS)
	HANDOFF_LEFS="$(TOP_HANDOFF_LEFS)" HANDOFF_DEF=$(TOP_RESULTS)/6_final.def \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_VIA_OHMS="$(HANDOFF_VIA_OHMS)" \
	  HANDOFF_SPEF_FILES="$(addprefix $(TOP_HANDOFF)/tarbert_rib_,$(addsuffix .spef,$(HANDOFF_CORNERS)))" \
	  $(call handoff_extraction,$(TOP_HANDOFF_LOGS)/parasitics)

# one corner a session, from the flow's constraints of the routed top
$(TOP_HANDOFF)/tarbert_rib_%.lib: $(TOP_HANDOFF)/tarbert_rib_%.spef $(TOP_HANDOFF_STAMP)
	@mkdir -p $(@D) $(TOP_HANDOFF_LOGS)
	HANDOFF_LIBERTY="$(call top_handoff_liberty,$*)" HANDOFF_DB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$< \
	  HANDOFF_FLOW_SDC=$(TOP_RESULTS)/6_final.sdc HANDOFF_CORNER=$* HANDOFF_LIB=$@ HANDOFF_WORK=$(TOP_HANDOFF_LOGS) \
	  $(call handoff_session,$(TOP_HANDOFF_LOGS)/liberty_$*,flow/common/handoff_liberty.tcl)

$(TOP_HANDOFF)/tarbert_rib_%.sdc: constraints/tarbert_rib/%.sdc $(TOP_HANDOFF_STAMP)
	@mkdir -p $(@D) $(TOP_HANDOFF_LOGS)
	HANDOFF_LIBERTY="$(call top_handoff_liberty,slow)" HANDOFF_DB=$(TOP_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@ \
	  $(call handoff_session,$(TOP_HANDOFF_LOGS)/sdc_$*,flow/common/handoff_sdc.tcl)

# the top's final files are the timing ECO's where it ran
$(TOP_HANDOFF)/manifest.tsv: $(TOP_HANDOFF_FILES)
	$(handoff_manifest) --level tarbert_rib --out $@ --stage-of $(ECO_RESULTS) eco-top \
	  tarbert_rib.gds='$(TOP_GDS_STAGE) ($(TOP_HANDOFF_GDS))' \
	  tarbert_rib.v='finish ($(TOP_RESULTS)/6_final.v)' \
	  tarbert_rib.lef='handoff-top, abstract of 6_final.odb' \
	  $(foreach corner,$(HANDOFF_CORNERS),tarbert_rib_$(corner).lib='handoff-top, timing model of 6_final.odb') \
	  $(foreach corner,$(HANDOFF_CORNERS),tarbert_rib_$(corner).spef='handoff-top, extraction of 6_final.def') \
	  $(foreach mode,$(HANDOFF_MODES),tarbert_rib_$(mode).sdc='handoff-top, constraints/tarbert_rib/$(mode).sdc on 6_final.odb')
