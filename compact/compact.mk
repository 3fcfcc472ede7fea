# ----------------------------------------------------------------------
# compact.mk  Sources, synthesis and layout of the compact derivative
# ----------------------------------------------------------------------

.PHONY: compact-sources compact-synth compact-place compact-final compact

COMPACT          := build/compact
COMPACT_SDC      := constraints/amo_func.sdc
COMPACT_SETTINGS := flow/compact_settings.tcl
COMPACT_OUTLINE  := flow/compact_outline.tcl
COMPACT_ENV      := LAYOUT_BUILD=$(COMPACT) GRADE_SETTINGS=$(COMPACT_SETTINGS) FUNC_SDC=$(COMPACT_SDC)

# ----------------------------------------------------------------------
# Sources: the metal revision's patched copy at 850 MHz
# ----------------------------------------------------------------------

compact_sources_inputs = compact/compact.mk scripts/grade_design $(COMPACT_SDC)

compact-sources: $(COMPACT)/design.json

$(COMPACT)/design.json: $(STAMPS)/compact_sources.stamp $(METAL)/design.json
	rm -rf $(COMPACT)/rtl $(COMPACT)/tb $@
	mkdir -p $(COMPACT)
	cp -r $(METAL)/rtl $(METAL)/tb $(COMPACT)/
	scripts/grade_design $(METAL)/design.json $@.tmp --from-folder $(METAL) --folder $(COMPACT) \
	    --clock core_clk=1.176 --sdc $(COMPACT_SDC)
	mv $@.tmp $@

# The derivative writes no RTL of its own, so its copy must equal the revision's.
.PHONY: compact-same-rtl

compact-same-rtl: compact-sources
	diff -r $(METAL)/rtl $(COMPACT)/rtl
	diff -r $(METAL)/tb $(COMPACT)/tb
	@echo "the derivative's rtl/ and tb/ equal the metal revision's"

# ----------------------------------------------------------------------
# Synthesis at 1.176 ns
# ----------------------------------------------------------------------

compact_synth_inputs = $(COMPACT)/design.json $(sort $(wildcard $(COMPACT)/rtl/*.sv)) $(COMPACT_SDC) \
                       $(filter-out $(LAYOUT_HOOKS),$(wildcard tools/*.tcl)) tools/tools.mk

$(STAMPS)/compact_synth.stamp: $(COMPACT)/design.json

compact-synth: $(COMPACT)/synth/amo.v

$(COMPACT)/synth/amo.v: $(STAMPS)/compact_synth.stamp
	FUNC_SDC=$(COMPACT_SDC) DESIGN_FILE=$(COMPACT)/design.json $(SYNTHESIZE) $(@D)

# ----------------------------------------------------------------------
# Layout stages, on the derivative's own floorplan
# ----------------------------------------------------------------------

# Each stage takes the inputs of the released stage, with the derivative's
# outline and settings added. The thread count is pinned, so that a rebuild
# repeats the recorded runs.
COMPACT_THREADS := 8

$(COMPACT)/%/amo.odb: override THREADS := $(COMPACT_THREADS)

compact_stage_inputs = $(subst $(OUTLINE),$(COMPACT_OUTLINE),$($(1)_inputs)) $(COMPACT_SETTINGS)

define compact_stage
compact_$(1)_inputs = $$(call compact_stage_inputs,$(1))

$(COMPACT)/$(1)/amo.odb: $(STAMPS)/compact_$(1).stamp $(3)
	mkdir -p $$(@D)
	{ time $(COMPACT_ENV) $$(PNR_SCRIPT) flow/$(2).tcl ; } 2>&1 | tee $$(@D)/$(1).log
endef

$(eval $(call compact_stage,floorplan,floorplan,$(COMPACT)/synth/amo.v))
$(eval $(call compact_stage,pdn,pdn,$(COMPACT)/floorplan/amo.odb))
$(eval $(call compact_stage,scan,scan_swap,$(COMPACT)/pdn/amo.odb))
$(eval $(call compact_stage,gplace,global_place,$(COMPACT)/scan/amo.odb))
$(eval $(call compact_stage,spares,spare_cells,$(COMPACT)/gplace/amo.odb))
$(eval $(call compact_stage,stitch,scan_stitch,$(COMPACT)/spares/amo.odb))
$(eval $(call compact_stage,place,detail_place,$(COMPACT)/stitch/amo.odb))
$(eval $(call compact_stage,cts,clock_tree,$(COMPACT)/place/amo.odb))
$(eval $(call compact_stage,route,route,$(COMPACT)/cts/amo.odb))
$(eval $(call compact_stage,repair,route_repair,$(COMPACT)/route/amo.odb))
$(eval $(call compact_stage,final,final,$(COMPACT)/repair/amo.odb))

compact-place: $(COMPACT)/place/amo.odb

$(COMPACT)/final/amo.gds: $(STAMPS)/gds.stamp $(COMPACT)/final/amo.odb
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(COMPACT)/final/amo.def \
	    -rd lefs="$(KIT_LEFS)" -rd layouts="$(KIT_GDS)" -rd empty=fakeram_256x64 -rd gds=$@ \
	    2>&1 | tee $(COMPACT)/final/gds.log

compact-final: $(COMPACT)/final/amo.odb $(COMPACT)/final/amo.gds $(COMPACT)/final/amo.png

compact: compact-final

$(eval $(call view_set,compact,$(COMPACT)/final,build/views/compact,amo_))

.PHONY: views-compact check-views-compact compact-pin-map

# The chip team's pin map is committed, so that it can be read without a
# build. The integration notes include it as a section.
compact-pin-map: $(COMPACT)/final/amo.odb
	scripts/pin_map $(COMPACT)/final/amo.def --title "13.3  Pin map" > doc/compact_pins.rst
	head -12 doc/compact_pins.rst

# ----------------------------------------------------------------------
# Floorplan check against the derivative's own figures
# ----------------------------------------------------------------------

.PHONY: compact-check-floorplan compact-check-floorplan-final compact-check-floorplan-bad

compact-check-floorplan: export GRADE_SETTINGS := $(COMPACT_SETTINGS)
compact-check-floorplan: $(COMPACT)/place/amo.odb
	scripts/check_floorplan $(COMPACT)/floorplan/amo.def $(COMPACT)/place/amo.def

compact-check-floorplan-final: export GRADE_SETTINGS := $(COMPACT_SETTINGS)
compact-check-floorplan-final: $(COMPACT)/final/amo.odb
	scripts/check_floorplan $(COMPACT)/floorplan/amo.def $(COMPACT)/final/amo.def

# A placement that moves cells of the middle band into one stretch of the
# north band must be refused, so this target fails if the check passes it.
COMPACT_BAD := $(COMPACT)/check_floorplan_bad

compact-check-floorplan-bad: export GRADE_SETTINGS := $(COMPACT_SETTINGS)
compact-check-floorplan-bad: $(COMPACT)/place/amo.odb
	mkdir -p $(COMPACT_BAD)
	scripts/crowd_band $(COMPACT)/place/amo.def $(COMPACT_BAD)/place.def --band north --cells 6000 \
	    --lef $(PLATFORM)/lef/fakeram_256x64.lef
	if scripts/check_floorplan $(COMPACT)/floorplan/amo.def $(COMPACT_BAD)/place.def \
	    > $(COMPACT_BAD)/check.log 2>&1; then \
	    cat $(COMPACT_BAD)/check.log; echo "check_floorplan passed an overfilled north band"; exit 1; \
	fi; \
	grep "FAIL  band density .*north" $(COMPACT_BAD)/check.log

# ----------------------------------------------------------------------
# Checks of the derivative in continuous integration
# ----------------------------------------------------------------------

.PHONY: compact-function-checks compact-equivalence compact-equivalence-final compact-early

# Lock, design, testbench, coverage and mutants of the derivative's copy at 1.176 ns
compact-function-checks: compact-sources
	signoff run signoff/amo_compact.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/compact_function

# Equivalence of the placed, scan-stitched netlist with the derivative's RTL
compact-equivalence: SYNTH_STAGES := $(COMPACT)/synth/stages
compact-equivalence: $(COMPACT)/place/amo.odb
	DESIGN_FILE=$(COMPACT)/design.json $(EQUIVALENCE) $(COMPACT)/place/amo.v build/equivalence_compact

# The same for the routed netlist
compact-equivalence-final: SYNTH_STAGES := $(COMPACT)/synth/stages
compact-equivalence-final: $(COMPACT)/final/amo.odb
	DESIGN_FILE=$(COMPACT)/design.json $(EQUIVALENCE) $(COMPACT)/final/amo.v build/equivalence_compact_final

# Constraints and taps of the placed derivative, before routing
compact-early: $(COMPACT)/place/amo.odb
	signoff run signoff/amo_compact.toml -j $(THREADS) --early $(COMPACT)/place/amo.def \
	    --out build/signoff/compact_early

# ----------------------------------------------------------------------
# Sign-off of the derivative and the own checks on its layout
# ----------------------------------------------------------------------

.PHONY: compact-signoff-run compact-own-checks compact-check-skew compact-signoff

compact-signoff-run: compact-final views-compact
	signoff run signoff/amo_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

COMPACT_CHECKS := FINAL_LAYOUT=$(COMPACT)/final SYNTH_NETLIST=$(COMPACT)/synth/amo.v CHECKS=build/checks_compact \
                  MACRO_MODELS="$(COMPACT)/tb/amo_fault_pkg.sv tb/models/fakeram_256x64.v" \
                  LIMITS=signoff/amo_compact.limits.toml FUNC_SDC=$(COMPACT_SDC)

compact-own-checks: compact-final
	DESIGN_FILE=$(COMPACT)/design.json GRADE_SETTINGS=$(COMPACT_SETTINGS) $(MAKE) own-checks $(COMPACT_CHECKS)

# Skew over all sinks after the tree and after the routed repair
compact-check-skew: export FUNC_SDC := $(COMPACT_SDC)
compact-check-skew: export GRADE_SETTINGS := $(COMPACT_SETTINGS)
compact-check-skew: compact-final
	for stage in cts repair; do \
	    SKEW_STAGE=compact/$$stage $(PNR_SCRIPT) scripts/clock_skew.tcl 2>&1 | tee $(COMPACT)/$$stage/clock_skew.log || exit 1; \
	done

# The derivative's sign-off, equivalence, views and own checks
compact-signoff:
	scripts/ci compact-signoff-run compact-own-checks compact-check-skew compact-same-rtl \
	    compact-check-floorplan compact-check-floorplan-final compact-check-floorplan-bad \
	    compact-equivalence-final check-views-compact compact-pin-map

# Small picture of the derivative's routed layout, generated from the flow's picture
.PHONY: compact-picture

compact-picture: $(COMPACT)/final/amo.png
	convert $(COMPACT)/final/amo.png -resize 640x -colors 64 -strip doc/images/amo_compact_routed.png
