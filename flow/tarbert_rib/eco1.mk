# ECO 1 at the top: the released database with the patched partition's GDS and views
ECO1_TOP = $(ECO1)/tarbert_rib
ECO1_TOP_RESULTS = $(ECO1_TOP)/results/asap7/tarbert_rib/base
ECO1_TOP_LIBERTY = $(call corner_libraries,SS) $(ASAP7_LIB)/fakeregfile_128x64.lib $(ECO1_PARTITION)/rib_partition_slow.lib

# the patched sources synthesized with the release's script and settings, for sign-off's equivalence
$(ECO1_TOP)/stamps/synth: $(ECO1_SOURCE)/stamp $(TOP_SYNTH_SDC) tools/synth.tcl $(ECO1_PARTITION)/rib_partition_slow.lib FORCE
	$(call stamp,$(SYNTHESIS) $(TOP_SYNTH_DONT_USE) $(ECO1_TOP_LIBERTY))

$(ECO1_TOP)/1_synth.v: $(ECO1_TOP)/stamps/synth
	LIBERTY="$(ECO1_TOP_LIBERTY)" SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" BLACKBOXES=rib_partition \
	  $(SYNTHESIS) tarbert_rib $(TOP_THREADS) $(TOP_SYNTH_SDC) $@ $(ECO1_TOP)/synth $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES)) \
	  > $(ECO1_TOP)/synth.log 2>&1
	cat $(ECO1_TOP)/synth/summary.txt

# The top's routed database is release 1.1's. Its DEF is copied, and the GDS is merged again from it with
# the patched partition's GDS.
$(ECO1_TOP)/stamps/gds: $(ECO1_PARTITION)/6_final.gds FORCE
	@test -s $(TOP)/6_final.def || { echo "missing $(TOP)/6_final.def" >&2; exit 1; }
	$(call stamp,$(LAYOUT_EXE) $(shell sha256sum $(TOP)/6_final.def 2>/dev/null))

$(ECO1_TOP)/6_final.gds: $(ECO1_TOP)/stamps/gds
	@mkdir -p $(ECO1_TOP_RESULTS) $(ECO1_TOP)/logs/asap7/tarbert_rib/base
	cp $(TOP)/6_final.def $(ECO1_TOP)/6_final.def
	cp $(TOP)/6_final.def $(ECO1_TOP_RESULTS)/6_final.def
	$(top_flow) WORK_HOME=$(abspath $(ECO1_TOP)) PARTITION_VIEWS=$(abspath $(ECO1_PARTITION)) \
	  PARTITION_GDS=$(abspath $(ECO1_PARTITION))/6_final.gds do-gds
	cp $(ECO1_TOP_RESULTS)/6_final.gds $@

.PHONY: eco1-top
eco1-top: $(ECO1_TOP)/1_synth.v $(ECO1_TOP)/6_final.gds

# The ECO leaves the top's database as released: the build confirms that the ECO's top DEF equals the
# release's. This is a file comparison of the build, not a sign-off check.
.PHONY: eco1-compare-top-def
eco1-compare-top-def:
	cmp $(TOP)/6_final.def $(ECO1_TOP)/6_final.def
	sha256sum $(TOP)/6_final.def $(ECO1_TOP)/6_final.def
