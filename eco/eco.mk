# ----------------------------------------------------------------------
# eco.mk  Poisoned-word ECO on the frozen database
# ----------------------------------------------------------------------

.PHONY: eco eco-synth eco-changes eco-equivalence

ECO        := build/eco
ECO_FLOW   := $(FLOW) flow/eco_common.tcl

include eco/patch.mk

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------
eco_synth_inputs  = $(ECO)/design.json $(sort $(wildcard $(ECO)/rtl/*.sv)) $(filter-out $(LAYOUT_HOOKS) constraints/amo_fast_%,$(wildcard constraints/*.sdc tools/*.tcl)) tools/tools.mk
eco_chains_inputs = $(FLOW) flow/eco_chains.tcl
eco_scan_inputs   = scripts/eco_scan_netlist
eco_place_inputs  = $(ECO_FLOW) flow/eco_place.tcl tools/eco_netlist.tcl tools/eco_setup_repair.tcl $(FUNC_SDC)
eco_route_inputs  = $(ECO_FLOW) flow/eco_route.tcl $(FUNC_SDC)
eco_repair_inputs = $(ECO_FLOW) flow/eco_repair.tcl tools/eco_setup_repair.tcl tools/hold_repair.tcl $(FUNC_SDC)
eco_final_inputs  = $(ECO_FLOW) flow/eco_final.tcl

$(STAMPS)/eco_synth.stamp: $(ECO)/design.json

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------
eco-synth: $(ECO)/synth/amo.v

$(ECO)/synth/amo.v: $(STAMPS)/eco_synth.stamp $(NETLIST)
	SYNTH_LIKE=build/synth/choices.txt DESIGN_FILE=$(ECO)/design.json $(SYNTHESIZE) $(@D)

# ----------------------------------------------------------------------
# Scan chains of the frozen database, carried into the ECO netlist
# ----------------------------------------------------------------------
# The new netlist gets the frozen flops' kinds and chain order, so that the
# netlist change keeps every scan flop and shift path, and each new flop shifts
# just ahead of a frozen flop of its own register.
$(ECO)/scan/chains.txt: $(STAMPS)/eco_chains.stamp build/final/amo.odb
	mkdir -p $(@D)
	$(PNR_SCRIPT) flow/eco_chains.tcl 2>&1 | tee $(@D)/chains.log

$(ECO)/scan/amo.v: $(STAMPS)/eco_scan.stamp $(ECO)/synth/amo.v $(ECO)/scan/chains.txt
	scripts/eco_scan_netlist $(ECO)/synth/amo.v $(ECO)/scan/chains.txt $@ --inserted $(ECO)/scan/inserted.txt

# ----------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ----------------------------------------------------------------------
define eco_stage
$(ECO)/$(1)/amo.odb: $(STAMPS)/eco_$(1).stamp $(2)
	mkdir -p $$(@D)
	{ time $$(PNR_SCRIPT) flow/eco_$(1).tcl ; } 2>&1 | tee $$(@D)/$(1).log
endef

$(eval $(call eco_stage,place,$(ECO)/scan/amo.v build/final/amo.odb))
$(eval $(call eco_stage,route,$(ECO)/place/amo.odb))
$(eval $(call eco_stage,repair,$(ECO)/route/amo.odb))
$(eval $(call eco_stage,final,$(ECO)/repair/amo.odb))

$(ECO)/final/amo.gds: $(STAMPS)/gds.stamp $(ECO)/final/amo.odb
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(ECO)/final/amo.def \
	    -rd lefs="$(KIT_LEFS)" -rd layouts="$(KIT_GDS)" -rd empty=fakeram_256x64 -rd gds=$@ \
	    2>&1 | tee $(ECO)/final/gds.log

eco: $(ECO)/final/amo.odb $(ECO)/final/amo.gds $(ECO)/final/amo.png

# ----------------------------------------------------------------------
# Changed instances and nets
# ----------------------------------------------------------------------
# The list is committed, so that the change can be read without a build.
eco-changes: $(ECO)/final/amo.odb
	scripts/eco_changes build/final/amo.def $(ECO)/final/amo.def > eco/changes.txt
	head -14 eco/changes.txt

# Equivalence of the ECO's routed netlist with the patched RTL
eco-equivalence: SYNTH_STAGES := $(ECO)/synth/stages
eco-equivalence: $(ECO)/final/amo.odb
	DESIGN_FILE=$(ECO)/design.json $(EQUIVALENCE) $(ECO)/final/amo.v build/equivalence_eco
