# ECO 1, the vehicle-body cut. Release 1.1's sources stay as they are; the patches here are applied to a
# copy of the RTL, the reference model and the case generator, whose cases are written again in the copy.
# The copy's stamp lists the sha256 of every file in it, so that what reads the copy is redone on its content.
ECO1 = build/eco1
ECO1_SOURCE = $(ECO1)/source
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))

$(ECO1)/stamps/source: $(ECO1_PATCHES) $(RTL_FILES) $(wildcard model/*.py) tests/gen_cases.py FORCE
	$(call stamp,patch -p1)

$(ECO1_SOURCE)/stamp: $(ECO1)/stamps/source
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl model $(ECO1_SOURCE)/
	cp tests/gen_cases.py $(ECO1_SOURCE)/tests/
	for file in $(ECO1_PATCHES); do patch -s -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < $$file || exit 1; done
	cd $(ECO1_SOURCE) && python3 model/rib_model.py --self-test && python3 tests/gen_cases.py
	cd $(ECO1_SOURCE) && find rtl model tests -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum > stamp

.PHONY: eco1-source
eco1-source: $(ECO1_SOURCE)/stamp

# the patched partition, synthesized with the release's script, settings and thread count
ECO1_PARTITION = $(ECO1)/rib_partition
ECO1_PARTITION_RTL_FILES = $(addprefix $(ECO1_SOURCE)/,$(PARTITION_RTL_FILES))

$(ECO1_PARTITION)/stamps/synth: $(ECO1_SOURCE)/stamp $(PARTITION_SYNTH_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTHESIS) $(SYNTH_DONT_USE) $(PARTITION_LIBERTY))

$(ECO1_PARTITION)/1_synth.v: $(ECO1_PARTITION)/stamps/synth
	LIBERTY="$(PARTITION_LIBERTY)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTHESIS) rib_partition $(PARTITION_THREADS) $(PARTITION_SYNTH_SDC) $@ $(ECO1_PARTITION)/synth $(ECO1_PARTITION_RTL_FILES) \
	  > $(ECO1_PARTITION)/synth.log 2>&1
	cat $(ECO1_PARTITION)/synth/summary.txt

.PHONY: eco1-synth-partition
eco1-synth-partition: $(ECO1_PARTITION)/1_synth.v
