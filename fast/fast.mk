# ----------------------------------------------------------------------
# fast.mk  Sources, synthesis and layout of the 1.0 GHz grade
# ----------------------------------------------------------------------

.PHONY: fast-sources fast-synth fast-place fast-final fast

FAST          := build/fast
FAST_SDC      := constraints/amo_fast_func.sdc
FAST_SETTINGS := flow/fast_settings.tcl
FAST_PATCHES  := $(wildcard fast/*.patch)
FAST_RTL_FILES := amo_revision.sv
FAST_ENV      := LAYOUT_BUILD=$(FAST) GRADE_SETTINGS=$(FAST_SETTINGS) FUNC_SDC=$(FAST_SDC)

# ----------------------------------------------------------------------
# Sources: the ECO's patches, then the grade's own
# ----------------------------------------------------------------------

fast_sources_inputs = $(ECO_PATCHES) $(FAST_PATCHES) scripts/grade_design $(FAST_SDC) \
                      $(sort $(wildcard rtl/*.sv rtl/*.svh tb/*.sv tb/*.mk tb/models/*))

fast-sources: $(FAST)/design.json

$(FAST)/design.json: $(STAMPS)/fast_sources.stamp $(ECO)/design.json
	rm -rf $(FAST)/rtl $(FAST)/tb $@
	mkdir -p $(FAST)
	cp -r rtl tb $(FAST)/
	for patch in $(ECO_PATCHES) $(FAST_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch --fuzz=0 --batch --reject-file=- -d $(FAST) < $$patch || exit 1; \
	done
	scripts/grade_design $(ECO)/design.json $@.tmp --from-folder $(ECO) --folder $(FAST) \
	    --clock core_clk=1.0 --sdc $(FAST_SDC) $(foreach file,$(FAST_RTL_FILES),--rtl-file $(file))
	mv $@.tmp $@

# ----------------------------------------------------------------------
# Synthesis at 1.0 ns, with operators built for this clock
# ----------------------------------------------------------------------

fast_synth_inputs = $(FAST)/design.json $(sort $(wildcard $(FAST)/rtl/*.sv)) $(FAST_SDC) \
                    $(filter-out $(LAYOUT_HOOKS),$(wildcard tools/*.tcl)) tools/tools.mk

$(STAMPS)/fast_synth.stamp: $(FAST)/design.json

fast-synth: $(FAST)/synth/amo.v

$(FAST)/synth/amo.v: $(STAMPS)/fast_synth.stamp
	FUNC_SDC=$(FAST_SDC) DESIGN_FILE=$(FAST)/design.json $(SYNTHESIZE) $(@D)

# ----------------------------------------------------------------------
# Layout stages, on the released floorplan
# ----------------------------------------------------------------------

# Each stage takes the inputs of the released stage, with the grade's
# constraints and settings in place of the released ones. The thread count
# is pinned, so that a rebuild repeats the recorded runs.
FAST_THREADS := 8

$(FAST)/%/amo.odb: override THREADS := $(FAST_THREADS)

fast_stage_inputs = $(subst $(FUNC_SDC),$(FAST_SDC),$($(1)_inputs)) $(FAST_SETTINGS)

# The spare field is the grade's own stage, between global placement and the chains
spares_inputs = $(FLOW) flow/spare_cells.tcl

define fast_stage
fast_$(1)_inputs = $$(call fast_stage_inputs,$(1))

$(FAST)/$(1)/amo.odb: $(STAMPS)/fast_$(1).stamp $(3)
	mkdir -p $$(@D)
	{ time $(FAST_ENV) $$(PNR_SCRIPT) flow/$(2).tcl ; } 2>&1 | tee $$(@D)/$(1).log
endef

$(eval $(call fast_stage,floorplan,floorplan,$(FAST)/synth/amo.v))
$(eval $(call fast_stage,pdn,pdn,$(FAST)/floorplan/amo.odb))
$(eval $(call fast_stage,scan,scan_swap,$(FAST)/pdn/amo.odb))
$(eval $(call fast_stage,gplace,global_place,$(FAST)/scan/amo.odb))
$(eval $(call fast_stage,spares,spare_cells,$(FAST)/gplace/amo.odb))
$(eval $(call fast_stage,stitch,scan_stitch,$(FAST)/spares/amo.odb))
$(eval $(call fast_stage,place,detail_place,$(FAST)/stitch/amo.odb))
$(eval $(call fast_stage,cts,clock_tree,$(FAST)/place/amo.odb))
$(eval $(call fast_stage,route,route,$(FAST)/cts/amo.odb))
$(eval $(call fast_stage,repair,route_repair,$(FAST)/route/amo.odb))
$(eval $(call fast_stage,final,final,$(FAST)/repair/amo.odb))

fast-place: $(FAST)/place/amo.odb

$(FAST)/final/amo.gds: $(STAMPS)/gds.stamp $(FAST)/final/amo.odb
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(FAST)/final/amo.def \
	    -rd lefs="$(KIT_LEFS)" -rd layouts="$(KIT_GDS)" -rd empty=fakeram_256x64 -rd gds=$@ \
	    2>&1 | tee $(FAST)/final/gds.log

fast-final: $(FAST)/final/amo.odb $(FAST)/final/amo.gds $(FAST)/final/amo.png

fast: fast-final

# ----------------------------------------------------------------------
# Floorplan check against the released floorplan
# ----------------------------------------------------------------------

.PHONY: fast-check-floorplan fast-check-floorplan-bad fast-check-floorplan-final fast-check-floorplan-spares-bad

fast-check-floorplan: export GRADE_SETTINGS := $(FAST_SETTINGS)
fast-check-floorplan: $(FAST)/place/amo.odb build/floorplan/amo.odb
	scripts/check_floorplan --released build/floorplan/amo.def $(FAST)/floorplan/amo.def $(FAST)/place/amo.def

# The field must reach the final database, so the routed layout is held to it too.
fast-check-floorplan-final: export GRADE_SETTINGS := $(FAST_SETTINGS)
fast-check-floorplan-final: $(FAST)/final/amo.odb build/floorplan/amo.odb
	scripts/check_floorplan --released build/floorplan/amo.def $(FAST)/floorplan/amo.def $(FAST)/final/amo.def

# A placement without one spare group must be refused, so this target fails if the
# check passes it. The copy loses the group's cells and their pins on every net.
SPARES_BAD := $(FAST)/check_spares_bad

fast-check-floorplan-spares-bad: export GRADE_SETTINGS := $(FAST_SETTINGS)
fast-check-floorplan-spares-bad: $(FAST)/place/amo.odb build/floorplan/amo.odb
	mkdir -p $(SPARES_BAD)
	sed -e '/^ *- spare_17_/d' -e 's/( spare_17_[a-z0-9_]* [A-Z0-9]* )//g' $(FAST)/place/amo.def > $(SPARES_BAD)/place.def
	! grep -q 'spare_17_' $(SPARES_BAD)/place.def
	if scripts/check_floorplan --released build/floorplan/amo.def $(FAST)/floorplan/amo.def $(SPARES_BAD)/place.def \
	    > $(SPARES_BAD)/check.log 2>&1; then \
	    cat $(SPARES_BAD)/check.log; echo "check_floorplan passed a field without group 17"; exit 1; \
	fi; \
	grep "FAIL  spare groups .*group 17 missing" $(SPARES_BAD)/check.log

# A floorplan of another outline must be refused, so this target fails if the check passes it.
fast-check-floorplan-bad: export GRADE_SETTINGS := $(FAST_SETTINGS)
fast-check-floorplan-bad: build/floorplan/amo.odb
	if scripts/check_floorplan --released build/floorplan/amo.def tests/cases/bad_floorplan.def \
	    tests/cases/bad_floorplan.def > $(FAST)/check_floorplan_bad.log 2>&1; then \
	    cat $(FAST)/check_floorplan_bad.log; echo "check_floorplan passed a floorplan of another outline"; exit 1; \
	fi; \
	grep "FAIL  released outline" $(FAST)/check_floorplan_bad.log

# ----------------------------------------------------------------------
# Checks of the grade in continuous integration
# ----------------------------------------------------------------------

.PHONY: fast-function-checks fast-equivalence fast-equivalence-final fast-early

# RTL checks of sign-off: lock, design, testbench, coverage and mutants
fast-function-checks: fast-sources
	signoff run signoff/amo_fast.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/fast_function

# Equivalence of the placed, scan-stitched netlist with the grade's RTL
fast-equivalence: SYNTH_STAGES := $(FAST)/synth/stages
fast-equivalence: $(FAST)/place/amo.odb
	DESIGN_FILE=$(FAST)/design.json $(EQUIVALENCE) $(FAST)/place/amo.v build/equivalence_fast

# The same for the routed netlist
fast-equivalence-final: SYNTH_STAGES := $(FAST)/synth/stages
fast-equivalence-final: $(FAST)/final/amo.odb
	DESIGN_FILE=$(FAST)/design.json $(EQUIVALENCE) $(FAST)/final/amo.v build/equivalence_fast_final

# Constraints and taps of the placed grade, before routing
fast-early: $(FAST)/place/amo.odb
	signoff run signoff/amo_fast.toml -j $(THREADS) --early $(FAST)/place/amo.def --out build/signoff/fast_early

# ----------------------------------------------------------------------
# Sign-off of the grade and the own checks on its layout
# ----------------------------------------------------------------------

.PHONY: fast-signoff-run fast-own-checks fast-check-skew fast-signoff

fast-signoff-run: fast-final views-fast
	signoff run signoff/amo_fast.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

FAST_CHECKS := FINAL_LAYOUT=$(FAST)/final SYNTH_NETLIST=$(FAST)/synth/amo.v CHECKS=build/checks_fast \
               MACRO_MODELS="$(FAST)/tb/amo_fault_pkg.sv tb/models/fakeram_256x64.v" \
               LIMITS=signoff/amo_fast.limits.toml FUNC_SDC=$(FAST_SDC)

fast-own-checks: fast-final
	DESIGN_FILE=$(FAST)/design.json GRADE_SETTINGS=$(FAST_SETTINGS) $(MAKE) own-checks $(FAST_CHECKS)

# Skew over all sinks after the tree and after the routed repair
fast-check-skew: export FUNC_SDC := $(FAST_SDC)
fast-check-skew: export GRADE_SETTINGS := $(FAST_SETTINGS)
fast-check-skew: fast-final
	for stage in cts repair; do \
	    SKEW_STAGE=fast/$$stage $(PNR_SCRIPT) scripts/clock_skew.tcl 2>&1 | tee $(FAST)/$$stage/clock_skew.log || exit 1; \
	done

# The grade's sign-off, equivalence, views, own checks and the enable proof
fast-signoff:
	scripts/ci fast-signoff-run fast-own-checks fast-check-skew fast-check-floorplan fast-check-floorplan-bad \
	    fast-check-floorplan-final fast-check-floorplan-spares-bad \
	    fast-port-compare fast-port-compare-bad fast-other-way fast-other-way-bad fast-enable-cover \
	    fast-enable-cover-bad fast-equivalence-final check-views-fast

# ----------------------------------------------------------------------
# Ports of the grade's RTL against the released RTL
# ----------------------------------------------------------------------

.PHONY: fast-port-compare fast-port-compare-bad

# The bench posts an upset to every macro whose name matches, and it lands in
# whichever copy clocks that macro first, so runs with upsets are not compared.
PORT_COMPARE_SKIP := --skip "ecc:upsets land in one copy only" --skip "upsets:upsets land in one copy only" \
                     --skip "poison:upsets land in one copy only"

fast-port-compare: fast-sources
	scripts/port_compare --design $(FAST)/design.json --released $(ECO)/rtl --grade $(FAST)/rtl \
	    --out build/port_compare $(PORT_COMPARE_SKIP)

# A grade copy whose message valid stays high at the reset edge must be refused.
fast-port-compare-bad: fast-sources
	rm -rf build/port_compare_bad
	mkdir -p build/port_compare_bad
	cp -r $(FAST)/rtl build/port_compare_bad/rtl
	sed -i 's/assign north_msg_valid = message_valid & ~reset;/assign north_msg_valid = message_valid;/' \
	    build/port_compare_bad/rtl/amo_evict.sv
	! cmp -s $(FAST)/rtl/amo_evict.sv build/port_compare_bad/rtl/amo_evict.sv
	if scripts/port_compare --design $(FAST)/design.json --released $(ECO)/rtl --grade build/port_compare_bad/rtl \
	    --out build/port_compare_bad/work $(PORT_COMPARE_SKIP) > build/port_compare_bad/run.log 2>&1; then \
	    cat build/port_compare_bad/run.log; echo "port_compare passed a copy with another message valid"; exit 1; \
	fi; \
	grep -m 1 "port_compare: north_msg_valid" build/port_compare_bad/work/runs/*.log

# ----------------------------------------------------------------------
# Upsets in the way that a slot does not look up
# ----------------------------------------------------------------------

.PHONY: fast-other-way fast-other-way-bad

# The grade reads only the way that a slot looks up, so no upset may land
# while line A is in use.
fast-other-way: fast-sources
	scripts/other_way --design $(FAST)/design.json --work build/other_way/fast +exact_reads

# A copy whose columns decode with the other way's check field must be refused,
# and so must a copy that clocks way 0's line whenever way 1's is read.
fast-other-way-bad: fast-sources
	rm -rf build/other_way_bad
	mkdir -p build/other_way_bad
	cp -r $(FAST)/rtl build/other_way_bad/rtl
	sed -i 's/read_way ? check_field_way1 : check_field_way0/read_way ? check_field_way0 : check_field_way1/' \
	    build/other_way_bad/rtl/amo_column.sv
	grep -q 'read_way ? check_field_way0' build/other_way_bad/rtl/amo_column.sv
	sed 's#$(FAST)/rtl/#build/other_way_bad/rtl/#' $(FAST)/design.json > build/other_way_bad/design.json
	if scripts/other_way --design build/other_way_bad/design.json --work build/other_way_bad/run \
	    > build/other_way_bad/run.log 2>&1; then \
	    cat build/other_way_bad/run.log; echo "other_way passed a copy that decodes the other way"; exit 1; \
	fi; \
	grep 'OTHER WAY FAIL: .* mismatches' build/other_way_bad/run.log
	rm -rf build/other_way_bad_reads
	mkdir -p build/other_way_bad_reads
	cp -r $(FAST)/rtl build/other_way_bad_reads/rtl
	sed -i 's/(t0 & (line_enable\[0\] |/(t0 \& (line_enable[1] | line_enable[0] |/' \
	    build/other_way_bad_reads/rtl/amo_race.sv
	grep -q 'line_enable\[1\] | line_enable\[0\]' build/other_way_bad_reads/rtl/amo_race.sv
	sed 's#$(FAST)/rtl/#build/other_way_bad_reads/rtl/#' $(FAST)/design.json > build/other_way_bad_reads/design.json
	if scripts/other_way --design build/other_way_bad_reads/design.json --work build/other_way_bad_reads/run \
	    +exact_reads > build/other_way_bad_reads/run.log 2>&1; then \
	    cat build/other_way_bad_reads/run.log; echo "other_way passed a copy that reads way 0 with way 1's lines"; exit 1; \
	fi; \
	grep 'OTHER WAY FAIL: .* upsets landed while A was read' build/other_way_bad_reads/run.log

# ----------------------------------------------------------------------
# Power by macro, gate group and unit, and the exact enable's baseline
# ----------------------------------------------------------------------

.PHONY: fast-power-split fast-baseline

POWER_SPLIT  := build/power_split
POWER_RECORD ?= build/signoff/amo_fast

# The ECO's RTL runs on the ECO database at the grade's period, for comparison
fast-power-split: $(FAST)/final/amo.odb $(ECO)/final/amo.odb
	mkdir -p $(POWER_SPLIT)
	for run in workload reads probes; do \
	    window=$$([ $$run = workload ] && echo bench || echo run); \
	    scripts/macro_edges $(ECO)/design.json --run $$run --window $$window \
	        --work $(POWER_SPLIT)/edges_eco_$$run | tee $(POWER_SPLIT)/edges_eco_$$run.log || exit 1; \
	    scripts/macro_edges $(FAST)/design.json --run $$run --window $$window \
	        --work $(POWER_SPLIT)/edges_fast_$$run \
	        $$([ $$run = workload ] && echo --compare $(POWER_RECORD)/power/instances.tsv) \
	        | tee $(POWER_SPLIT)/edges_fast_$$run.log || exit 1; \
	done
	scripts/power_split --design $(ECO)/design.json --layout $(ECO)/final --period 1.0 --sdc $(FAST_SDC) \
	    --models $(ECO)/tb/amo_fault_pkg.sv tb/models/fakeram_256x64.v --limits signoff/amo_fast.limits.toml \
	    --work $(POWER_SPLIT)/eco | tee $(POWER_SPLIT)/eco.log
	GRADE_SETTINGS=$(FAST_SETTINGS) scripts/power_split --design $(FAST)/design.json --layout $(FAST)/final \
	    --sdc $(FAST_SDC) --models $(FAST)/tb/amo_fault_pkg.sv tb/models/fakeram_256x64.v \
	    --limits signoff/amo_fast.limits.toml --signoff $(POWER_RECORD) --against $(POWER_SPLIT)/eco/split.json \
	    --work $(POWER_SPLIT)/fast | tee $(POWER_SPLIT)/fast.log

# The ECO's RTL at 1.0 ns on the released floorplan to the clock tree, with
# the exact enable timed. Its own stamps keep the grade's build untouched.
BASELINE := build/fast_baseline

fast-baseline:
	$(MAKE) FAST=$(BASELINE) STAMPS=$(BASELINE)/stamps FAST_PATCHES= $(BASELINE)/cts/amo.odb
	PATH_STAGE=cts LAYOUT_BUILD=$(BASELINE) GRADE_SETTINGS=$(FAST_SETTINGS) FUNC_SDC=$(FAST_SDC) \
	    $(PNR_SCRIPT) scripts/enable_path.tcl 2>&1 | tee $(BASELINE)/cts/enable_path.log

# ----------------------------------------------------------------------
# Macro enables of the lookup slot
# ----------------------------------------------------------------------

.PHONY: fast-enable-cover fast-enable-cover-bad

# Every data and check macro that t1 loads had its gates and ce enabled at
# t0, for any content of the tag macros, proved from reset for all time
# together with the slot spacing. A trace from reset must reach a load at t1
# for each slot kind.
fast-enable-cover: fast-sources
	scripts/enable_cover --design $(FAST)/design.json --work build/enable_cover/fast

# Each bad copy of the grade's RTL must be refused with a counterexample of
# its own case. The case is a grep pattern on the report's FAIL line, with a
# dot for each space.
ENABLE_COVER_BAD := \
    operator:update,.*exact.hit.in.way.[01],.other.operator,.evicts) \
    raw_way:[a-z]*,.raw.double.hit,.way.0.parity.bad,.exact.hit.in.way.1, \
    read:read,.*exact.hit.in.way.[01],.same.operator) \
    probe:probe,.*exact.hit.in.way.[01],.same.operator) \
    data_word:update,.*same.operator,.combines.word.\([0-7]\)):.*loaded.column.\1.way.[01].that.was.not \
    check_word:update,.*same.operator,.combines.word.[0-7]):.*loaded.check.way.[01].that.was.not \
    victim:update,.no.raw.hit,.exact.miss,.both.ways.valid,.victim.way.[01],.evicts) \
    spacing:slot.spacing,.start.at.t2)

# Four copies run at once, each with one prover run at a time, so a copy
# stops at its failed proof before any reach run starts.
fast-enable-cover-bad: fast-sources
	rm -rf build/enable_cover_bad
	for entry in $(foreach case,$(ENABLE_COVER_BAD),'$(case)'); do \
	    name=$${entry%%:*}; folder=build/enable_cover_bad/$$name; \
	    mkdir -p $$folder; \
	    cp -r $(FAST)/rtl $$folder/rtl; \
	    patch -p1 --no-backup-if-mismatch --fuzz=0 --batch --reject-file=- -d $$folder \
	        < tests/cases/enable_cover_$$name.patch > $$folder/patch.log 2>&1 || continue; \
	    sed 's#$(FAST)/rtl/#'$$folder'/rtl/#' $(FAST)/design.json > $$folder/design.json; \
	    while [ $$(jobs -pr | wc -l) -ge 4 ]; do wait -n; done; \
	    { scripts/enable_cover --design $$folder/design.json --work $$folder/run --jobs 1 \
	        > $$folder/run.log 2>&1; echo $$? > $$folder/status; } & \
	done; \
	wait; \
	failed=; \
	for entry in $(foreach case,$(ENABLE_COVER_BAD),'$(case)'); do \
	    name=$${entry%%:*}; expect=$${entry#*:}; folder=build/enable_cover_bad/$$name; \
	    echo "== $$name"; \
	    if [ ! -f $$folder/status ]; then \
	        cat $$folder/patch.log; echo "the $$name patch does not apply"; failed="$$failed $$name"; \
	    elif [ "$$(cat $$folder/status)" = 0 ]; then \
	        cat $$folder/run.log; echo "enable_cover passed the $$name copy"; failed="$$failed $$name"; \
	    elif grep -q "ENABLE COVER FAIL: counterexample ($$expect" $$folder/run.log; then \
	        grep "ENABLE COVER FAIL" $$folder/run.log; \
	    else \
	        cat $$folder/run.log; echo "the $$name copy was not refused with its own counterexample"; \
	        failed="$$failed $$name"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "enable_cover bad copies not refused as expected:$$failed"; exit 1; fi
