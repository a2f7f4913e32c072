# equivalence of the placed partition with its RTL: the reference leaves out
# the scan outputs, which the RTL ties low and the layout stitches, and the job
# holds the scan enable low
PARTITION_EQUIVALENCE = $(PARTITION)/equivalence

.PHONY: equivalence-partition eqcheck-partition
equivalence-partition: $(PARTITION_EQUIVALENCE)/verdict.txt
eqcheck-partition: equivalence-partition

$(PARTITION_EQUIVALENCE)/in/ref.v: $(PARTITION_RTL_FILES)
	mkdir -p $(@D)
	$(SYNTHESIS_EXE) ref --top rib_partition $(addprefix --lib ,$(PARTITION_LIBERTY)) \
	  --remove-port test_scan_out --findings $(@D)/ref_findings.txt -o $@ $(PARTITION_RTL_FILES) \
	  > $(PARTITION_EQUIVALENCE)/ref.log 2>&1

$(PARTITION_EQUIVALENCE)/in/net.v: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb tools/equivalence_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) tools/equivalence_netlist.tcl \
	  > $(PARTITION_EQUIVALENCE)/net.log 2>&1

# the checker refuses a path through a link and inputs beside its job, so it
# runs in the real folder with its inputs one below; the stages of synthesis
# guide its search
$(PARTITION_EQUIVALENCE)/verdict.txt: $(PARTITION_EQUIVALENCE)/in/ref.v $(PARTITION_EQUIVALENCE)/in/net.v \
  $(PARTITION)/1_synth.v tools/equivalence.yaml
	rm -rf $(PARTITION_EQUIVALENCE)/in/stages $@
	cp -r $(PARTITION)/synth/stages $(PARTITION_EQUIVALENCE)/in/stages
	sed -e 's|@TOP@|rib_partition|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(PARTITION_LIBERTY),'$(lib)',)|" -e 's|,\]|]|' \
	  tools/equivalence.yaml > $(PARTITION_EQUIVALENCE)/job.yaml
	cd $(realpath $(PARTITION_EQUIVALENCE)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.log run.log | tail -n 1; exit $$status
	grep -h 'Verdict' $(PARTITION_EQUIVALENCE)/eqcheck.log | tail -n 1 > $@
