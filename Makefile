# ----------------------------------------------------------------------
# Makefile  Build targets of the amo block
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

export THREADS
export FUNC_SDC := constraints/amo_func.sdc
export OUTLINE  := flow/outline.tcl

NETLIST := build/synth/amo.v
STAMPS  := build/stamps
FLOW    := flow/settings.tcl flow/common.tcl tools/tools.mk

# Router hooks that the layout stages source; synthesis does not read them
LAYOUT_HOOKS := tools/clock_tree.tcl tools/hold_repair.tcl tools/eco_netlist.tcl tools/eco_setup_repair.tcl

.PHONY: synth outline floorplan pdn scan gplace stitch place cts route repair final gds views picture \
        check-floorplan check-floorplan-bad check-skew check-skew-bad

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs changes, so a fresh
# checkout, whose files all look new, redoes nothing.
synth_inputs     = $(sort $(filter-out $(LAYOUT_HOOKS) constraints/amo_fast_% constraints/amo_half_%,$(wildcard design.json rtl/*.sv rtl/*.svh constraints/*.sdc tools/*.tcl))) tools/tools.mk
outline_inputs   = scripts/outline flow/settings.tcl
floorplan_inputs = $(FLOW) flow/floorplan.tcl $(OUTLINE)
pdn_inputs       = $(FLOW) flow/pdn.tcl
scan_inputs      = $(FLOW) flow/scan_swap.tcl
gplace_inputs    = $(FLOW) flow/global_place.tcl $(FUNC_SDC)
stitch_inputs    = $(FLOW) flow/scan_stitch.tcl $(FUNC_SDC)
place_inputs     = $(FLOW) flow/detail_place.tcl $(FUNC_SDC)
cts_inputs       = $(FLOW) flow/clock_tree.tcl tools/clock_tree.tcl tools/hold_repair.tcl $(FUNC_SDC)
route_inputs     = $(FLOW) flow/route.tcl tools/hold_repair.tcl $(FUNC_SDC)
repair_inputs    = $(FLOW) flow/route_repair.tcl tools/hold_repair.tcl $(FUNC_SDC)
final_inputs     = $(FLOW) flow/final.tcl
gds_inputs       = flow/gds.py
views_inputs     = $(FLOW) flow/views.tcl $(FUNC_SDC)
picture_inputs   = flow/settings.tcl flow/picture.tcl

$(STAMPS)/%.stamp: FORCE
	@scripts/stamp $@ $($*_inputs)

$(STAMPS)/floorplan.stamp: | $(OUTLINE)

FORCE:

# ----------------------------------------------------------------------
# Synthesis and outline
# ----------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.stamp
	$(SYNTHESIZE) $(@D)

# The outline is frozen in flow/outline.tcl; this target derives it again to compare
outline: build/outline/outline.tcl

build/outline/outline.tcl: $(STAMPS)/outline.stamp $(NETLIST)
	mkdir -p $(@D)
	scripts/outline $(NETLIST) | tee $(@D)/outline.log

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# Each stage reads the checkpoint of the one before and writes its own folder.
define stage
$(1): build/$(1)/amo.odb

build/$(1)/amo.odb: $(STAMPS)/$(1).stamp $(3)
	mkdir -p $$(@D)
	{ time $$(PNR_SCRIPT) flow/$(2).tcl ; } 2>&1 | tee $$(@D)/$(1).log
endef

$(eval $(call stage,floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,pdn,pdn,build/floorplan/amo.odb))
$(eval $(call stage,scan,scan_swap,build/pdn/amo.odb))
$(eval $(call stage,gplace,global_place,build/scan/amo.odb))
$(eval $(call stage,stitch,scan_stitch,build/gplace/amo.odb))
$(eval $(call stage,place,detail_place,build/stitch/amo.odb))
$(eval $(call stage,cts,clock_tree,build/place/amo.odb))
$(eval $(call stage,route,route,build/cts/amo.odb))
$(eval $(call stage,repair,route_repair,build/route/amo.odb))
$(eval $(call stage,final,final,build/repair/amo.odb))

# ----------------------------------------------------------------------
# GDS, pictures and hand-off views
# ----------------------------------------------------------------------

PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM)/lef/fakeram_256x64.lef
KIT_GDS  := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

final: build/final/amo.odb build/final/amo.gds build/final/amo.png

gds: build/final/amo.gds

build/final/amo.gds: $(STAMPS)/gds.stamp build/final/amo.odb
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=build/final/amo.def \
	    -rd lefs="$(KIT_LEFS)" -rd layouts="$(KIT_GDS)" -rd empty=fakeram_256x64 -rd gds=$@ \
	    2>&1 | tee build/final/gds.log

picture: build/place/amo.png build/final/amo.png

build/%/amo.png: $(STAMPS)/picture.stamp build/%/amo.odb
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 \
	    | tee build/$*/picture.log

# Each database gets a folder of views. The ECO database comes from eco/eco.mk.
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
FROZEN_DB    ?= build/final
FROZEN_VIEWS ?= build/views/frozen
ECO_DB       ?= build/eco/final
ECO_VIEWS    ?= build/views/eco

views_in = $(addprefix $(1)/amo,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
               $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

spef_inputs  = $(FLOW) flow/spef.tcl
modes_inputs = $(foreach mode,$(VIEW_MODES),constraints/amo_$(mode).sdc constraints/amo_fast_$(mode).sdc)

views: views-frozen views-eco views-fast views-metal views-compact views-half

# Functional constraints of the Liberty views, without set_driving_cell
build/views/amo_views.sdc: $(STAMPS)/views.stamp
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

build/views/amo_fast_views.sdc: $(STAMPS)/views.stamp constraints/amo_fast_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/amo_fast_func.sdc > $@

# $(call view_set,NAME,DATABASE,FOLDER,CONSTRAINTS)
# CONSTRAINTS is the prefix of the mode files in constraints/, amo_ or amo_fast_.
define view_set
views-$(1): $$(call views_in,$(3))

$(3)/amo.gds: $(2)/amo.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(3)/amo.v: $(2)/amo.odb
	mkdir -p $$(@D)
	cp $(2)/amo.v $$@

# The database's own abstract, or one written from it
$(3)/amo.lef: $(STAMPS)/views.stamp $(2)/amo.odb
	mkdir -p $$(@D)
	if [ -f $(2)/amo.lef ]; then \
	    cp $(2)/amo.lef $$@; \
	else \
	    VIEW=abstract VIEW_DATABASE=$(2) VIEW_FOLDER=$(3) $$(PNR_SCRIPT) flow/views.tcl 2>&1 | tee $(3)/abstract.log; \
	fi

$$(foreach corner,$$(VIEW_CORNERS),$(3)/amo_$$(corner).spef) &: $(STAMPS)/spef.stamp $(2)/amo.odb
	mkdir -p $(3)
	VIEW_CORNERS="$$(VIEW_CORNERS)" VIEW_DATABASE=$(2) VIEW_FOLDER=$(3) $$(PNR_SCRIPT) flow/spef.tcl 2>&1 | tee $(3)/spef.log

$(3)/amo_%.lib: $(STAMPS)/views.stamp $(2)/amo.odb $(3)/amo_%.spef build/views/$(4)views.sdc
	VIEW=$$* VIEW_DATABASE=$(2) VIEW_FOLDER=$(3) FUNC_SDC=build/views/$(4)views.sdc \
	    $$(PNR_SCRIPT) flow/views.tcl 2>&1 | tee $(3)/lib_$$*.log

# The committed mode SDCs as sign-off reads them, because write_sdc ties set_driving_cell to the slow library
$(3)/amo_%.sdc: $(STAMPS)/modes.stamp
	mkdir -p $$(@D)
	cp constraints/$(4)$$*.sdc $$@

check-views-$(1): views-$(1)
	scripts/check_views --def $(2)/amo.def --netlist $(2)/amo.v --lef $(3)/amo.lef \
	    $$(foreach corner,$$(VIEW_CORNERS),--lib $(3)/amo_$$(corner).lib --spef $(3)/amo_$$(corner).spef) \
	    $$(foreach mode,$$(VIEW_MODES),--sdc $(3)/amo_$$(mode).sdc) --corners "$$(VIEW_CORNERS)" \
	    --same $(3)/amo.v=$(2)/amo.v --same $(3)/amo.gds=$(2)/amo.gds 2>&1 | tee $(3)/check_views.log
endef

$(eval $(call view_set,frozen,$(FROZEN_DB),$(FROZEN_VIEWS),amo_))
$(eval $(call view_set,eco,$(ECO_DB),$(ECO_VIEWS),amo_))
$(eval $(call view_set,fast,build/fast/final,build/views/fast,amo_fast_))
$(eval $(call view_set,metal,build/fast_metal/final,build/views/metal,amo_fast_))

check-views: check-views-frozen check-views-eco check-views-fast check-views-metal check-views-compact \
             check-views-half

# Each bad case must be refused with its message, so this target fails if the check passes one.
define refuse_views
	@echo "expecting failure: $(2)"
	@mkdir -p build/views
	@if scripts/check_views --def tests/cases/bad_views.def --netlist tests/cases/bad_views.v $(1) \
	    > build/views/check-views-bad.log 2>&1; then \
	    cat build/views/check-views-bad.log; echo "check_views passed a bad view"; exit 1; \
	fi; \
	cat build/views/check-views-bad.log; \
	if grep -q "$(2)" build/views/check-views-bad.log; then \
	    echo "check_views refused it as expected"; \
	else \
	    echo "check_views failed, but not with '$(2)'"; exit 1; \
	fi
endef

check-views-bad:
	$(call refuse_views,--lef tests/cases/bad_views_size.lef,differs from the DEF die)
	$(call refuse_views,--lib tests/cases/bad_views_pin.lib,not in the netlist)
	$(call refuse_views,--spef tests/cases/bad_views_line.spef,cannot parse)
	$(call refuse_views,--sdc tests/cases/bad_views_port.sdc,not found)

.PHONY: views-frozen views-eco views-fast views-metal check-views check-views-frozen check-views-eco \
        check-views-fast check-views-metal check-views-bad

# ----------------------------------------------------------------------
# Floorplan, scan and clock checks
# ----------------------------------------------------------------------

check-floorplan: build/place/amo.odb
	scripts/check_floorplan build/floorplan/amo.def build/place/amo.def

check-skew: build/cts/amo.odb build/repair/amo.odb
	for stage in cts repair; do \
	    SKEW_STAGE=$$stage $(PNR_SCRIPT) scripts/clock_skew.tcl 2>&1 | tee build/$$stage/clock_skew.log || exit 1; \
	done

# A limit of 1 ps must be refused, so this target fails if the check passes it.
check-skew-bad: build/cts/amo.odb
	if SKEW_STAGE=cts SKEW_LIMIT=1 SKEW_REPORT=build/cts/clock_skew_bad.rpt \
	    $(PNR_SCRIPT) scripts/clock_skew.tcl > build/cts/clock_skew_bad.log 2>&1; then \
	    echo "clock_skew passed a limit of 1 ps"; exit 1; \
	else \
	    grep "skew over" build/cts/clock_skew_bad.log; \
	fi

# The bad case must be refused, so this target fails if the check passes it.
check-floorplan-bad: export OUTLINE := tests/cases/bad_floorplan_outline.tcl
check-floorplan-bad:
	if scripts/check_floorplan tests/cases/bad_floorplan.def tests/cases/bad_floorplan.def; then \
	    echo "check_floorplan passed the bad floorplan"; exit 1; \
	else \
	    echo "check_floorplan refused the bad floorplan"; \
	fi

# ----------------------------------------------------------------------
# Models, tests and sign-off
# ----------------------------------------------------------------------

# Equivalence of the placed, scan-stitched netlist with the RTL
equivalence: build/place/amo.odb
	$(EQUIVALENCE) build/place/amo.v build/equivalence_place

# The same for the routed netlist, after the repairs have rebuilt cones of logic
equivalence-final: build/final/amo.odb
	$(EQUIVALENCE) build/final/amo.v build/equivalence_final

# Constraints and taps of the placed design, before routing
early: build/place/amo.odb
	signoff run signoff/amo.toml -j $(THREADS) --early build/place/amo.def --out build/signoff/early

# RTL checks of sign-off: lock, design, testbench, coverage and mutants
function-checks:
	signoff run signoff/amo.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/function

# RTL checks of the ECO's patched copy, with its poisoned-word run
eco-function-checks: eco-sources
	signoff run signoff/amo_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/eco_function

# Continuous integration: every step runs, and the summary line counts them.
# The patched sources and the released floorplan, which later lanes read, are
# built first. Then the released levels, the grade, the metal revision with
# the compact derivative, and the half derivative run in four lanes side by side.
ci:
	scripts/ci --first compact-sources --first half-sources-256 --first floorplan \
	    function-checks eco-function-checks bench-four-lanes bench-fast-clock place equivalence early \
	    check-floorplan check-floorplan-bad check-views-bad \
	    + fast-function-checks fast-port-compare fast-port-compare-bad fast-other-way fast-other-way-bad \
	    fast-enable-cover fast-enable-cover-bad \
	    fast-place fast-equivalence fast-early fast-check-floorplan fast-check-floorplan-bad \
	    fast-check-floorplan-spares-bad \
	    + metal-function-checks metal-bench-bad compact-same-rtl compact-function-checks compact-place \
	    compact-equivalence compact-early compact-check-floorplan compact-check-floorplan-bad \
	    + half-lint half-lint-bad half-function-checks half-same-256 half-bench-256 half-bench-bad half-place \
	    half-equivalence half-early half-check-floorplan half-check-floorplan-bad

.PHONY: equivalence equivalence-final early function-checks eco-function-checks ci

# Small picture of the routed layout for the README, generated from the flow's picture
readme-picture: build/fast/final/amo.png
	convert build/fast/final/amo.png -resize 640x -colors 64 doc/images/amo_routed.png

.PHONY: readme-picture

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The whole sign-off run of the routed block. It takes about 20 minutes.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

signoff-run: final views-frozen
	signoff run signoff/amo.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Sign-off and the project's own checks, each of which must refuse its bad input
# The ECO's sign-off, and the own checks on its layout and patched bench
eco-signoff-run: eco views-eco
	signoff run signoff/amo_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

ECO_CHECKS := FINAL_LAYOUT=build/eco/final SYNTH_NETLIST=build/eco/synth/amo.v CHECKS=build/checks_eco \
              MACRO_MODELS="build/eco/tb/amo_fault_pkg.sv tb/models/fakeram_256x64.v"

eco-own-checks: eco
	DESIGN_FILE=build/eco/design.json $(MAKE) own-checks $(ECO_CHECKS)

eco-check-skew: eco
	SKEW_STAGE=eco/repair $(PNR_SCRIPT) scripts/clock_skew.tcl 2>&1 | tee build/eco/repair/clock_skew.log

# Every database: sign-off, equivalence, views and the own checks, each of which
# must refuse its bad input
signoff:
	scripts/ci signoff-run own-checks check-skew check-skew-bad check-floorplan \
	    check-floorplan-bad scan-sim-bad reset-x-bad slvt-share-bad bench-figures-bad \
	    power-ratio-bad equivalence-final check-views-frozen check-views-bad \
	    eco-signoff-run eco-own-checks eco-check-skew eco-equivalence check-views-eco eco-changes \
	    fast-signoff-run fast-own-checks fast-check-skew fast-check-floorplan fast-check-floorplan-bad \
	    fast-check-floorplan-final fast-check-floorplan-spares-bad \
	    fast-port-compare fast-port-compare-bad fast-other-way fast-other-way-bad fast-enable-cover \
	    fast-enable-cover-bad fast-equivalence-final check-views-fast \
	    metal-signoff-run metal-own-checks metal-check-skew metal-equivalence metal-equivalence-bad \
	    metal-changes metal-changes-bad metal-port-compare metal-port-compare-bad metal-bench-bad \
	    check-views-metal \
	    compact-signoff-run compact-own-checks compact-check-skew compact-same-rtl compact-check-floorplan \
	    compact-check-floorplan-final compact-check-floorplan-bad compact-equivalence-final check-views-compact \
	    compact-pin-map \
	    half-signoff-run half-own-checks half-check-skew half-lint half-lint-bad half-same-256 half-bench-256 half-bench-bad \
	    half-check-floorplan half-check-floorplan-final half-check-floorplan-bad half-equivalence-final \
	    check-views-half half-pin-map

.PHONY: signoff signoff-run eco-signoff-run eco-own-checks eco-check-skew

# ----------------------------------------------------------------------
# Protocol models and own checks
# ----------------------------------------------------------------------

include model/model.mk
include scripts/checks.mk
include tb/tb.mk
include eco/eco.mk
include fast/fast.mk
include metal/metal.mk
include compact/compact.mk
include half/half.mk
