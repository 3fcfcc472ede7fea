# ----------------------------------------------------------------------
# patch.mk  Patched sources of the poisoned-word ECO
# ----------------------------------------------------------------------

.PHONY: eco-sources

# ----------------------------------------------------------------------
# Patches and the run they add
# ----------------------------------------------------------------------

ECO             := build/eco
ECO_PATCHES     := eco/poison_rtl.patch eco/poison_tb.patch
ECO_BENCH_FILES := amo_poison_pkg.sv
ECO_RUNS        := +test=poison +seed=12

eco_sources_inputs = eco/patch.mk $(ECO_PATCHES) scripts/eco_design design.json \
                     $(sort $(wildcard rtl/*.sv rtl/*.svh tb/*.sv tb/*.mk tb/models/*))

# ----------------------------------------------------------------------
# Copies of rtl/ and tb/ with the patches applied
# ----------------------------------------------------------------------

# A patch that needs fuzz or leaves a reject fails the target, so a
# change in rtl/ or tb/ that moves under a hunk is seen at once.
eco-sources: $(ECO)/design.json

$(ECO)/design.json: $(STAMPS)/eco_sources.stamp
	rm -rf $(ECO)/rtl $(ECO)/tb $@
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch --fuzz=0 --batch --reject-file=- -d $(ECO) < $$patch || exit 1; \
	done
	scripts/eco_design design.json $@.tmp --folder $(ECO) \
	    $(foreach file,$(ECO_BENCH_FILES),--bench-file $(file)) --run "$(ECO_RUNS)"
	mv $@.tmp $@
