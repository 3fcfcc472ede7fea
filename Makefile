# ----------------------------------------------------------------------
# Makefile  Build targets of the amo block
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

export THREADS
export FUNC_SDC := constraints/amo_func.sdc
export OUTLINE  := build/outline/outline.tcl

NETLIST := build/synth/amo.v
STAMPS  := build/stamps
FLOW    := flow/settings.tcl flow/common.tcl tools/tools.mk

.PHONY: synth outline floorplan pdn scan gplace stitch place picture \
        check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs changes, so a fresh
# checkout, whose files all look new, redoes nothing.
synth_inputs     = $(sort $(wildcard design.json rtl/*.sv rtl/*.svh constraints/*.sdc tools/*.tcl)) tools/tools.mk
outline_inputs   = scripts/outline flow/settings.tcl
floorplan_inputs = $(FLOW) flow/floorplan.tcl $(OUTLINE)
pdn_inputs       = $(FLOW) flow/pdn.tcl
scan_inputs      = $(FLOW) flow/scan_swap.tcl
gplace_inputs    = $(FLOW) flow/global_place.tcl $(FUNC_SDC)
stitch_inputs    = $(FLOW) flow/scan_stitch.tcl $(FUNC_SDC)
place_inputs     = $(FLOW) flow/detail_place.tcl $(FUNC_SDC)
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

outline: $(OUTLINE)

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

picture: build/place/amo.png

build/place/amo.png: $(STAMPS)/picture.stamp build/place/amo.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 \
	    | tee build/place/picture.log

# ----------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------

check-floorplan: build/place/amo.odb
	scripts/check_floorplan build/floorplan/amo.def build/place/amo.def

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
