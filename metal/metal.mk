# ----------------------------------------------------------------------
# metal.mk  Metal-only revision of the 1.0 GHz grade
# ----------------------------------------------------------------------

.PHONY: metal-sources metal-synth metal metal-function-checks

METAL         := build/fast_metal
METAL_PATCHES := $(sort $(wildcard metal/*.patch))

# ----------------------------------------------------------------------
# Sources: the grade's patched copy, then the revision's patches
# ----------------------------------------------------------------------

metal_sources_inputs = $(METAL_PATCHES) metal/metal.mk scripts/grade_design

metal-sources: $(METAL)/design.json

$(METAL)/design.json: $(STAMPS)/metal_sources.stamp $(FAST)/design.json
	rm -rf $(METAL)/rtl $(METAL)/tb $@
	mkdir -p $(METAL)
	cp -r $(FAST)/rtl $(FAST)/tb $(METAL)/
	for patch in $(METAL_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch --fuzz=0 --batch --reject-file=- -d $(METAL) < $$patch || exit 1; \
	done
	scripts/grade_design $(FAST)/design.json $@.tmp --from-folder $(FAST) --folder $(METAL)
	mv $@.tmp $@

# ----------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------

# Lock, design, testbench, coverage and mutants of the revised RTL
metal-function-checks: metal-sources
	signoff run signoff/amo_fast_metal.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/metal_function

# ----------------------------------------------------------------------
# Synthesis of the revised RTL, built like the grade's
# ----------------------------------------------------------------------

# Sign-off's equivalence compares the routed netlist with this netlist, and
# its difference from the grade's shows the new logic.
metal_synth_inputs = $(METAL)/design.json $(sort $(wildcard $(METAL)/rtl/*.sv)) $(FAST_SDC) \
                     $(filter-out $(LAYOUT_HOOKS),$(wildcard tools/*.tcl)) tools/tools.mk

$(STAMPS)/metal_synth.stamp: $(METAL)/design.json

metal-synth: $(METAL)/synth/amo.v

$(METAL)/synth/amo.v: $(STAMPS)/metal_synth.stamp $(FAST)/synth/amo.v
	SYNTH_LIKE=$(FAST)/synth/choices.txt FUNC_SDC=$(FAST_SDC) DESIGN_FILE=$(METAL)/design.json $(SYNTHESIZE) $(@D)

# ----------------------------------------------------------------------
# Metal-only stages on the grade's final database
# ----------------------------------------------------------------------

# Netlist change on spare cells and revision ties, routes of the changed nets
# with every other net held, and the final database with its timing. Each
# stage runs alone, with the thread count pinned.
METAL_THREADS := 8
METAL_ENV     := LAYOUT_BUILD=$(METAL) GRADE_SETTINGS=$(FAST_SETTINGS) FUNC_SDC=$(FAST_SDC) \
                 METAL_BASE=$(FAST)/final THREADS=$(METAL_THREADS)

metal_netlist_inputs = $(FLOW) $(FAST_SETTINGS) flow/metal_netlist.tcl
metal_route_inputs   = $(FLOW) $(FAST_SETTINGS) flow/metal_route.tcl scripts/splice_nets
metal_final_inputs   = $(FLOW) $(FAST_SETTINGS) flow/metal_final.tcl $(FAST_SDC)

$(METAL)/netlist/amo.odb: $(STAMPS)/metal_netlist.stamp $(FAST)/final/amo.odb
	mkdir -p $(@D)
	{ time $(METAL_ENV) $(PNR_SCRIPT) flow/metal_netlist.tcl ; } 2>&1 | tee $(@D)/netlist.log

$(METAL)/route/amo.def: $(STAMPS)/metal_route.stamp $(METAL)/netlist/amo.odb
	mkdir -p $(@D)
	{ time $(METAL_ENV) $(PNR_SCRIPT) flow/metal_route.tcl ; } 2>&1 | tee $(@D)/route.log
	scripts/splice_nets $(METAL)/netlist/amo.def $(@D)/scratch.def $(METAL)/netlist/changed_nets.txt $@

$(METAL)/final/amo.odb: $(STAMPS)/metal_final.stamp $(METAL)/route/amo.def
	mkdir -p $(@D)
	{ time $(METAL_ENV) $(PNR_SCRIPT) flow/metal_final.tcl ; } 2>&1 | tee $(@D)/final.log

$(METAL)/%/amo.odb $(METAL)/route/amo.def: override THREADS := $(METAL_THREADS)

$(METAL)/final/amo.gds: $(STAMPS)/gds.stamp $(METAL)/final/amo.odb
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(METAL)/final/amo.def \
	    -rd lefs="$(KIT_LEFS)" -rd layouts="$(KIT_GDS)" -rd empty=fakeram_256x64 -rd gds=$@ \
	    2>&1 | tee $(METAL)/final/gds.log

metal: $(METAL)/final/amo.odb $(METAL)/final/amo.gds $(METAL)/final/amo.png $(METAL)/synth/amo.v

# ----------------------------------------------------------------------
# Record of the change
# ----------------------------------------------------------------------

.PHONY: metal-changes metal-changes-bad

# Cells, nets and wires of the revision against the grade's final database.
# The list is committed, so that the change can be read without a build.
metal-changes: $(METAL)/final/amo.odb
	scripts/metal_changes $(FAST)/final/amo.def $(METAL)/final/amo.def \
	    --changed $(METAL)/netlist/changed_nets.txt --spares $(METAL)/netlist/spares_used.txt > metal/changes.txt
	head -24 metal/changes.txt

# A revision that moves one held net's wire must be refused.
metal-changes-bad: $(METAL)/final/amo.odb
	mkdir -p $(METAL)/changes_bad
	scripts/metal_changes $(FAST)/final/amo.def $(METAL)/final/amo.def --changed $(METAL)/netlist/changed_nets.txt \
	    --spares $(METAL)/netlist/spares_used.txt --drop-changed 1 > $(METAL)/changes_bad/changes.txt 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "metal_changes passed a revision whose held net has other wires"; exit 1; \
	fi; \
	grep "wires differ on a held net" $(METAL)/changes_bad/changes.txt

# ----------------------------------------------------------------------
# Sign-off of the revision and its own checks
# ----------------------------------------------------------------------

.PHONY: metal-signoff-run metal-own-checks metal-check-skew metal-equivalence metal-equivalence-bad \
        metal-port-compare metal-port-compare-bad metal-signoff

metal-signoff-run: metal views-metal
	signoff run signoff/amo_fast_metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

METAL_CHECKS := FINAL_LAYOUT=$(METAL)/final SYNTH_NETLIST=$(METAL)/synth/amo.v CHECKS=build/checks_metal \
                MACRO_MODELS="$(METAL)/tb/amo_fault_pkg.sv tb/models/fakeram_256x64.v" \
                LIMITS=signoff/amo_fast.limits.toml FUNC_SDC=$(FAST_SDC)

metal-own-checks: metal
	DESIGN_FILE=$(METAL)/design.json GRADE_SETTINGS=$(FAST_SETTINGS) $(MAKE) own-checks $(METAL_CHECKS)

# The revision keeps the grade's tree, so its skew is measured on the final database
metal-check-skew: export FUNC_SDC := $(FAST_SDC)
metal-check-skew: export GRADE_SETTINGS := $(FAST_SETTINGS)
metal-check-skew: metal
	SKEW_STAGE=fast_metal/final $(PNR_SCRIPT) scripts/clock_skew.tcl 2>&1 | tee $(METAL)/final/clock_skew.log

# Equivalence of the routed netlist with the revised RTL. The netlist is the
# grade's with the change on spare cells, which neither synthesis's stages
# describe; with them as hints the search found no relation (run M1), so the
# proof runs without hints.
metal-equivalence: SYNTH_STAGES := none
metal-equivalence: $(METAL)/final/amo.odb $(METAL)/synth/amo.v
	DESIGN_FILE=$(METAL)/design.json $(EQUIVALENCE) $(METAL)/final/amo.v build/equivalence_metal

# The same proof must not pass on a copy of the routed netlist with one
# gate of the change inverted. It ends undecided (exit 2), not with a
# difference, because the job names no reset: with free registers and no
# reset a difference has to show from every power-up of the RTL.
metal-equivalence-bad: SYNTH_STAGES := none
metal-equivalence-bad: $(METAL)/final/amo.odb $(METAL)/synth/amo.v
	rm -rf build/metal_equivalence_bad
	mkdir -p build/metal_equivalence_bad/netlist
	sed -f tests/cases/metal_equivalence_inverted.sed $(METAL)/final/amo.v > build/metal_equivalence_bad/netlist/amo.v
	! cmp -s $(METAL)/final/amo.v build/metal_equivalence_bad/netlist/amo.v
	code=0; \
	DESIGN_FILE=$(METAL)/design.json $(EQUIVALENCE) build/metal_equivalence_bad/netlist/amo.v \
	    build/metal_equivalence_bad/proof || code=$$?; \
	if [ $$code -eq 0 ]; then echo "the proof passed a copy with an inverted gate"; exit 1; fi; \
	grep -m 1 -o 'Verdict: [A-Z-]* (exit [0-9])' build/metal_equivalence_bad/proof/run.log

# The revision's RTL against the grade's at every port, in the revision's bench
# runs without upsets. apb_prdata may differ only in reads of ID and ERR_STICKY,
# and is compared at the edges that end a read, since it holds the last
# answer in between.
METAL_FREE_READS := --free-read 000 --free-read 01C

metal-port-compare: metal-sources
	scripts/port_compare --design $(METAL)/design.json --released $(FAST)/rtl --grade $(METAL)/rtl \
	    --out build/port_compare_metal $(PORT_COMPARE_SKIP) $(METAL_FREE_READS)

# A revision copy whose STATUS read differs must be refused.
metal-port-compare-bad: metal-sources
	rm -rf build/port_compare_metal_bad
	mkdir -p build/port_compare_metal_bad
	cp -r $(METAL)/rtl build/port_compare_metal_bad/rtl
	sed -i 's/response_data <= {31.d0, active_seen};/response_data <= {30'"'"'d0, 1'"'"'b1, active_seen};/' \
	    build/port_compare_metal_bad/rtl/amo_apb.sv
	! cmp -s $(METAL)/rtl/amo_apb.sv build/port_compare_metal_bad/rtl/amo_apb.sv
	if scripts/port_compare --design $(METAL)/design.json --released $(FAST)/rtl \
	    --grade build/port_compare_metal_bad/rtl --out build/port_compare_metal_bad/work $(PORT_COMPARE_SKIP) \
	    $(METAL_FREE_READS) > build/port_compare_metal_bad/run.log 2>&1; then \
	    cat build/port_compare_metal_bad/run.log; echo "port_compare passed a copy with another STATUS"; exit 1; \
	fi; \
	grep -m 1 "port_compare: apb_prdata" build/port_compare_metal_bad/work/runs/*.log

# The revision's sign-off, equivalence, views and own checks
metal-signoff:
	scripts/ci metal-signoff-run metal-own-checks metal-check-skew metal-equivalence metal-equivalence-bad \
	    metal-changes metal-changes-bad metal-port-compare metal-port-compare-bad metal-bench-bad check-views-metal

# ----------------------------------------------------------------------
# Bench of the revision against bad copies
# ----------------------------------------------------------------------

.PHONY: metal-bench-bad

# Each copy of the revised RTL must fail the bench with its own message: one
# in which any double error sets bit 4, one in which data bit 0 clears it, and
# one in which a clear wins over a new event. Each case is a sed script in
# tests/cases/ on the core-side register block, whose first line gives the
# message expected.
metal-bench-bad: metal-sources
	rm -rf build/metal_bench_bad
	failed=; \
	for case in tests/cases/metal_bench_*.sed; do \
	    name=$$(basename $$case .sed); folder=build/metal_bench_bad/$$name; \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    mkdir -p $$folder; cp -r $(METAL)/rtl $(METAL)/tb $$folder/; \
	    sed -i -f $$case $$folder/rtl/amo_apb_core.sv; \
	    if cmp -s $(METAL)/rtl/amo_apb_core.sv $$folder/rtl/amo_apb_core.sv; then \
	        echo "== $$name: the script changed nothing"; failed="$$failed $$name"; continue; \
	    fi; \
	    sed 's#$(METAL)/#'$$folder'/#g' $(METAL)/design.json > $$folder/design.json; \
	    if scripts/bench_runs --design $$folder/design.json --out $$folder/runs > $$folder/run.log 2>&1; then \
	        echo "== $$name: the bench passed a bad copy"; failed="$$failed $$name"; \
	    elif grep -q "$$expect" $$folder/runs/*.log; then \
	        echo "== $$name: refused"; grep -h -m 1 "$$expect" $$folder/runs/*.log | head -1; \
	    else \
	        cat $$folder/run.log; echo "== $$name: refused, but not with '$$expect'"; failed="$$failed $$name"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bad copies not refused as expected:$$failed"; exit 1; fi
