# ----------------------------------------------------------------------
# half.mk  Sources, synthesis and layout of the half-capacity derivative
# ----------------------------------------------------------------------

.PHONY: half-sources half-sources-256 half-synth half-place half-final half

HALF          := build/half
HALF_256      := build/half_256
HALF_SDC      := constraints/amo_half_func.sdc
HALF_SETTINGS := flow/half_settings.tcl
HALF_OUTLINE  := flow/half_outline.tcl
HALF_MACRO    := fakeram7_128x64
HALF_MODEL    := half/$(HALF_MACRO).v
HALF_ENV      := LAYOUT_BUILD=$(HALF) GRADE_SETTINGS=$(HALF_SETTINGS) FUNC_SDC=$(HALF_SDC)

# ----------------------------------------------------------------------
# Sources: the metal revision's copy with 128 sets
# ----------------------------------------------------------------------

half_sources_inputs = half/half.mk half/sets.patch half/sets_tb.patch scripts/grade_design $(HALF_SDC)

half-sources: $(HALF)/design.json

$(HALF)/design.json: $(STAMPS)/half_sources.stamp $(METAL)/design.json
	rm -rf $(HALF)/rtl $(HALF)/tb $@
	mkdir -p $(HALF)
	cp -r $(METAL)/rtl $(METAL)/tb $(HALF)/
	for patch in half/sets.patch half/sets_tb.patch; do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch --fuzz=0 --batch --reject-file=- -d $(HALF) < $$patch || exit 1; \
	done
	scripts/grade_design $(METAL)/design.json $@.tmp --from-folder $(METAL) --folder $(HALF) \
	    --clock core_clk=1.176 --sdc $(HALF_SDC) --macro $(HALF_MACRO)
	mv $@.tmp $@

# The same sources with 256 sets, which must act as the metal revision's.
# Only the set count of the RTL and of the bench changes, and the wrapper
# names the 256-word macro, since its macro can't follow the count.
define set_count
	test $$(grep -c '^  localparam int SETS     = 128;$$' $(1)/rtl/amo_pkg.sv) -eq 1
	test $$(grep -c '^  localparam int SETS          = 128;$$' $(1)/tb/amo_ref_pkg.sv) -eq 1
	test $$(grep -c '^  fakeram7_128x64 u_ram ($$' $(1)/rtl/amo_sram.sv) -eq 1
	sed -i 's/^  localparam int SETS     = 128;$$/  localparam int SETS     = $(2);/' $(1)/rtl/amo_pkg.sv
	sed -i 's/^  localparam int SETS          = 128;$$/  localparam int SETS          = $(2);/' $(1)/tb/amo_ref_pkg.sv
	sed -i 's/^  fakeram7_128x64 u_ram ($$/  fakeram_256x64 u_ram (/' $(1)/rtl/amo_sram.sv
endef

half_sources_256_inputs = $(half_sources_inputs)

half-sources-256: $(HALF_256)/design.json

$(HALF_256)/design.json: $(STAMPS)/half_sources_256.stamp $(HALF)/design.json
	rm -rf $(HALF_256)/rtl $(HALF_256)/tb $@
	mkdir -p $(HALF_256)
	cp -r $(HALF)/rtl $(HALF)/tb $(HALF_256)/
	$(call set_count,$(HALF_256),256)
	scripts/grade_design $(HALF)/design.json $@.tmp --from-folder $(HALF) --folder $(HALF_256) \
	    --macro fakeram_256x64
	mv $@.tmp $@

# ----------------------------------------------------------------------
# Synthesis at 1.176 ns
# ----------------------------------------------------------------------

half_synth_inputs = $(HALF)/design.json $(sort $(wildcard $(HALF)/rtl/*.sv)) $(HALF_SDC) \
                    $(filter-out $(LAYOUT_HOOKS),$(wildcard tools/*.tcl)) tools/tools.mk

$(STAMPS)/half_synth.stamp: $(HALF)/design.json

half-synth: $(HALF)/synth/amo.v

$(HALF)/synth/amo.v: $(STAMPS)/half_synth.stamp
	MACRO_MASTER=$(HALF_MACRO) FUNC_SDC=$(HALF_SDC) DESIGN_FILE=$(HALF)/design.json $(SYNTHESIZE) $(@D)

# ----------------------------------------------------------------------
# Layout stages, on the derivative's own floorplan
# ----------------------------------------------------------------------

# Each stage takes the inputs of the released stage, with the derivative's
# outline, settings and constraints. The thread count is pinned, so that a
# rebuild repeats the recorded runs.
HALF_THREADS := 8

$(HALF)/%/amo.odb: override THREADS := $(HALF_THREADS)

half_stage_inputs = $(subst $(FUNC_SDC),$(HALF_SDC),$(subst $(OUTLINE),$(HALF_OUTLINE),$($(1)_inputs))) \
                    $(HALF_SETTINGS)

define half_stage
half_$(1)_inputs = $$(call half_stage_inputs,$(1))

$(HALF)/$(1)/amo.odb: $(STAMPS)/half_$(1).stamp $(3)
	mkdir -p $$(@D)
	{ time $(HALF_ENV) $$(PNR_SCRIPT) flow/$(2).tcl ; } 2>&1 | tee $$(@D)/$(1).log
endef

$(eval $(call half_stage,floorplan,floorplan,$(HALF)/synth/amo.v))
$(eval $(call half_stage,pdn,pdn,$(HALF)/floorplan/amo.odb))
$(eval $(call half_stage,scan,scan_swap,$(HALF)/pdn/amo.odb))
$(eval $(call half_stage,gplace,global_place,$(HALF)/scan/amo.odb))
$(eval $(call half_stage,spares,spare_cells,$(HALF)/gplace/amo.odb))
$(eval $(call half_stage,stitch,scan_stitch,$(HALF)/spares/amo.odb))
$(eval $(call half_stage,place,detail_place,$(HALF)/stitch/amo.odb))
$(eval $(call half_stage,cts,clock_tree,$(HALF)/place/amo.odb))
$(eval $(call half_stage,route,route,$(HALF)/cts/amo.odb))
$(eval $(call half_stage,repair,route_repair,$(HALF)/route/amo.odb))
$(eval $(call half_stage,final,final,$(HALF)/repair/amo.odb))

half-place: $(HALF)/place/amo.odb

HALF_LEFS := $(subst fakeram_256x64,$(HALF_MACRO),$(KIT_LEFS))

$(HALF)/final/amo.gds: $(STAMPS)/gds.stamp $(HALF)/final/amo.odb
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(HALF)/final/amo.def \
	    -rd lefs="$(HALF_LEFS)" -rd layouts="$(KIT_GDS)" -rd empty=$(HALF_MACRO) -rd gds=$@ \
	    2>&1 | tee $(HALF)/final/gds.log

# Pictures read the derivative's macro abstract
$(HALF)/%/amo.png: $(STAMPS)/picture.stamp $(HALF)/%/amo.odb
	GRADE_SETTINGS=$(HALF_SETTINGS) PICTURE_STAGE=half/$* QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(HALF)/$*/picture.log

half-final: $(HALF)/final/amo.odb $(HALF)/final/amo.gds $(HALF)/final/amo.png

half: half-final

# ----------------------------------------------------------------------
# The patched sources with 256 sets against the metal revision's
# ----------------------------------------------------------------------

# The 256-set RTL is synthesized like the released levels, and its netlist
# is proved equal to both the metal revision's RTL and its own, so that the
# two RTLs are equal through it.
.PHONY: half-synth-256 half-same-256 half-bench-256

half_synth_256_inputs = $(HALF_256)/design.json $(sort $(wildcard $(HALF_256)/rtl/*.sv)) constraints/amo_func.sdc \
                        $(filter-out $(LAYOUT_HOOKS),$(wildcard tools/*.tcl)) tools/tools.mk

$(STAMPS)/half_synth_256.stamp: $(HALF_256)/design.json

half-synth-256: $(HALF_256)/synth/amo.v

$(HALF_256)/synth/amo.v: $(STAMPS)/half_synth_256.stamp
	FUNC_SDC=constraints/amo_func.sdc DESIGN_FILE=$(HALF_256)/design.json $(SYNTHESIZE) $(@D)

half-same-256: SYNTH_STAGES := $(HALF_256)/synth/stages
half-same-256: $(HALF_256)/synth/amo.v metal-sources
	DESIGN_FILE=$(METAL)/design.json $(EQUIVALENCE) $(HALF_256)/synth/amo.v build/equivalence_half_256_metal
	DESIGN_FILE=$(HALF_256)/design.json $(EQUIVALENCE) $(HALF_256)/synth/amo.v build/equivalence_half_256_own

# The patched bench with 256 sets on the metal revision's RTL, at the
# revision's own period and at the derivative's
HALF_BENCH_256 := build/half_bench_256

half-bench-256: half-sources-256 metal-sources
	mkdir -p $(HALF_BENCH_256)
	python3 -c 'import json, sys; rtl = json.load(open(sys.argv[1])); design = json.load(open(sys.argv[2])); \
	    rtl["bench"] = design["bench"]; json.dump(rtl, open(sys.argv[3], "w"), indent=2)' \
	    $(METAL)/design.json $(HALF_256)/design.json $(HALF_BENCH_256)/design.json
	scripts/bench_runs --design $(HALF_BENCH_256)/design.json --out $(HALF_BENCH_256)/runs_1.0
	scripts/bench_runs --design $(HALF_BENCH_256)/design.json --out $(HALF_BENCH_256)/runs_1.176 --period 1.176

# ----------------------------------------------------------------------
# Views and pin map
# ----------------------------------------------------------------------

build/views/amo_half_views.sdc: $(STAMPS)/views.stamp $(HALF_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(HALF_SDC) > $@

$(eval $(call view_set,half,$(HALF)/final,build/views/half,amo_half_))

# The view scripts and the views check read the derivative's macro
build/views/half/%: export GRADE_SETTINGS := $(HALF_SETTINGS)
check-views-half: export GRADE_SETTINGS := $(HALF_SETTINGS)

.PHONY: views-half check-views-half half-pin-map half-picture

# The chip team's pin map is committed, so that it can be read without a
# build. The integration notes include it as a section.
half-pin-map: $(HALF)/final/amo.odb
	scripts/pin_map $(HALF)/final/amo.def --title "14.3  Pin map" > doc/half_pins.rst
	head -12 doc/half_pins.rst

# Small picture of the derivative's routed layout, generated from the flow's picture
half-picture: $(HALF)/final/amo.png
	convert $(HALF)/final/amo.png -resize 640x -colors 64 -strip doc/images/amo_half_routed.png

# ----------------------------------------------------------------------
# Floorplan check against the derivative's own figures
# ----------------------------------------------------------------------

.PHONY: half-check-floorplan half-check-floorplan-final half-check-floorplan-bad

half-check-floorplan: export GRADE_SETTINGS := $(HALF_SETTINGS)
half-check-floorplan: $(HALF)/place/amo.odb
	scripts/check_floorplan $(HALF)/floorplan/amo.def $(HALF)/place/amo.def

half-check-floorplan-final: export GRADE_SETTINGS := $(HALF_SETTINGS)
half-check-floorplan-final: $(HALF)/final/amo.odb
	scripts/check_floorplan $(HALF)/floorplan/amo.def $(HALF)/final/amo.def

# A placement that moves cells of the middle band into one stretch of the
# north band must be refused, so this target fails if the check passes it.
HALF_BAD := $(HALF)/check_floorplan_bad

half-check-floorplan-bad: export GRADE_SETTINGS := $(HALF_SETTINGS)
half-check-floorplan-bad: $(HALF)/place/amo.odb
	mkdir -p $(HALF_BAD)
	scripts/crowd_band $(HALF)/place/amo.def $(HALF_BAD)/place.def --band north --cells 6000 \
	    --macro $(HALF_MACRO) --lef $(PLATFORM)/lef/$(HALF_MACRO).lef
	if scripts/check_floorplan $(HALF)/floorplan/amo.def $(HALF_BAD)/place.def \
	    > $(HALF_BAD)/check.log 2>&1; then \
	    cat $(HALF_BAD)/check.log; echo "check_floorplan passed an overfilled north band"; exit 1; \
	fi; \
	grep "FAIL  band density .*north" $(HALF_BAD)/check.log

# ----------------------------------------------------------------------
# Checks of the derivative in continuous integration
# ----------------------------------------------------------------------

.PHONY: half-function-checks half-equivalence half-equivalence-final half-early

# Lock, design, testbench, coverage and mutants of the derivative's copy at 1.176 ns
half-function-checks: half-sources
	signoff run signoff/amo_half.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/half_function

# Equivalence of the placed, scan-stitched netlist with the derivative's RTL
half-equivalence: SYNTH_STAGES := $(HALF)/synth/stages
half-equivalence: $(HALF)/place/amo.odb
	MACRO_MASTER=$(HALF_MACRO) DESIGN_FILE=$(HALF)/design.json $(EQUIVALENCE) $(HALF)/place/amo.v build/equivalence_half

# The same for the routed netlist
half-equivalence-final: SYNTH_STAGES := $(HALF)/synth/stages
half-equivalence-final: $(HALF)/final/amo.odb
	MACRO_MASTER=$(HALF_MACRO) DESIGN_FILE=$(HALF)/design.json $(EQUIVALENCE) $(HALF)/final/amo.v build/equivalence_half_final

# Constraints and taps of the placed derivative, before routing
half-early: $(HALF)/place/amo.odb
	signoff run signoff/amo_half.toml -j $(THREADS) --early $(HALF)/place/amo.def \
	    --out build/signoff/half_early

# ----------------------------------------------------------------------
# Sign-off of the derivative and the own checks on its layout
# ----------------------------------------------------------------------

.PHONY: half-signoff-run half-own-checks half-check-skew half-signoff

half-signoff-run: half-final views-half
	signoff run signoff/amo_half.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

HALF_CHECKS := FINAL_LAYOUT=$(HALF)/final SYNTH_NETLIST=$(HALF)/synth/amo.v CHECKS=build/checks_half \
               MACRO_MODELS="$(HALF)/tb/amo_fault_pkg.sv $(HALF_MODEL)" \
               LIMITS=signoff/amo_half.limits.toml FUNC_SDC=$(HALF_SDC)

half-own-checks: half-final
	DESIGN_FILE=$(HALF)/design.json GRADE_SETTINGS=$(HALF_SETTINGS) $(MAKE) own-checks $(HALF_CHECKS)

# Skew over all sinks after the tree and after the routed repair
half-check-skew: export FUNC_SDC := $(HALF_SDC)
half-check-skew: export GRADE_SETTINGS := $(HALF_SETTINGS)
half-check-skew: half-final
	for stage in cts repair; do \
	    SKEW_STAGE=half/$$stage $(PNR_SCRIPT) scripts/clock_skew.tcl 2>&1 | tee $(HALF)/$$stage/clock_skew.log || exit 1; \
	done

# The derivative's sign-off, equivalence, views and own checks
half-signoff:
	scripts/ci half-signoff-run half-own-checks half-check-skew half-lint half-lint-bad half-same-256 half-bench-256 half-bench-bad \
	    half-check-floorplan half-check-floorplan-final half-check-floorplan-bad \
	    half-equivalence-final check-views-half half-pin-map

# ----------------------------------------------------------------------
# Width lint of the derivative's RTL
# ----------------------------------------------------------------------

.PHONY: half-lint half-lint-bad

half-lint: half-sources
	scripts/width_lint $(HALF)/design.json build/half_lint $(HALF_MODEL) $(HALF)/tb/amo_fault_pkg.sv

# A wrapper whose address keeps the released eight bits must be refused
HALF_LINT_BAD := build/half_lint_bad

half-lint-bad: half-sources
	rm -rf $(HALF_LINT_BAD)
	mkdir -p $(HALF_LINT_BAD)
	cp -r $(HALF)/rtl $(HALF)/tb $(HALF_LINT_BAD)/
	sed -i 's/^  input  logic \[SET_BITS-1:0\] addr,$$/  input  logic [7:0]          addr,/' $(HALF_LINT_BAD)/rtl/amo_sram.sv
	grep -q 'logic \[7:0\]          addr,' $(HALF_LINT_BAD)/rtl/amo_sram.sv
	scripts/grade_design $(HALF)/design.json $(HALF_LINT_BAD)/design.json --from-folder $(HALF) --folder $(HALF_LINT_BAD)
	if scripts/width_lint $(HALF_LINT_BAD)/design.json $(HALF_LINT_BAD)/lint $(HALF_MODEL) $(HALF)/tb/amo_fault_pkg.sv \
	    > $(HALF_LINT_BAD)/check.log 2>&1; then \
	    cat $(HALF_LINT_BAD)/check.log; echo "width_lint passed an eight-bit macro address"; exit 1; \
	fi; \
	grep "amo_sram.sv.*WIDTH\|WIDTH.*amo_sram\|addr" $(HALF_LINT_BAD)/check.log | head -3; \
	grep -q "^%Warning-WIDTH" $(HALF_LINT_BAD)/check.log

# ----------------------------------------------------------------------
# Bench of the derivative against bad copies
# ----------------------------------------------------------------------

.PHONY: half-bench-bad

# Each copy of the tag unit must fail the bench's directed run with its own
# message. Each case is a sed script in tests/cases/ on the tag unit, whose
# first line gives the message expected.
half-bench-bad: half-sources
	rm -rf build/half_bench_bad
	failed=; \
	for case in tests/cases/half_bench_*.sed; do \
	    name=$$(basename $$case .sed); folder=build/half_bench_bad/$$name; \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    mkdir -p $$folder; cp -r $(HALF)/rtl $(HALF)/tb $$folder/; \
	    sed -i -f $$case $$folder/rtl/amo_tag.sv; \
	    if cmp -s $(HALF)/rtl/amo_tag.sv $$folder/rtl/amo_tag.sv; then \
	        echo "== $$name: the script changed nothing"; failed="$$failed $$name"; continue; \
	    fi; \
	    python3 -c 'import json, sys; design = json.loads(open(sys.argv[1]).read().replace(sys.argv[2], sys.argv[3])); \
	        design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if "test=directed " in run]; \
	        json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	        $(HALF)/design.json $(HALF)/ $$folder/ $$folder/design.json; \
	    if scripts/bench_runs --design $$folder/design.json --out $$folder/runs --model $(HALF_MODEL) \
	        > $$folder/run.log 2>&1; then \
	        echo "== $$name: the bench passed a bad copy"; failed="$$failed $$name"; \
	    elif grep -q "$$expect" $$folder/runs/*.log; then \
	        echo "== $$name: refused"; grep -h -m 1 "$$expect" $$folder/runs/*.log | head -1; \
	    else \
	        cat $$folder/run.log; echo "== $$name: refused, but not with '$$expect'"; failed="$$failed $$name"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bad copies not refused as expected:$$failed"; exit 1; fi
