# ----------------------------------------------------------------------
# checks.mk  Own sign-off checks of the amo block
# ----------------------------------------------------------------------

.PHONY: own-checks layout-note scan-sim scan-sim-bad reset-x reset-x-bad power-ratio power-ratio-bad \
        slvt-share slvt-share-bad bench-figures bench-figures-bad

# ----------------------------------------------------------------------
# Layout under check
# ----------------------------------------------------------------------

# The final database is checked once it is built. Until then the checks
# run on the detailed placement and say so.
FINAL_LAYOUT     ?= build/final
PLACED_LAYOUT    ?= build/place
LAYOUT           ?= $(if $(wildcard $(FINAL_LAYOUT)/amo.v),$(FINAL_LAYOUT),$(PLACED_LAYOUT))
LAYOUT_NETLIST   ?= $(LAYOUT)/amo.v
LAYOUT_DEF       ?= $(LAYOUT)/amo.def
LAYOUT_SPEF      ?= $(wildcard $(LAYOUT)/amo.spef)
SYNTH_NETLIST    ?= build/synth/amo.v

CHECKS           := build/checks
MACRO_MODELS     := tb/amo_fault_pkg.sv tb/models/fakeram_256x64.v
LIMITS           := signoff/amo.limits.toml
IDLE_POWER_PCT   := 15
SLVT_PCT         := 32

export SIMULATOR  = $(SIMULATE)
export TIMER      = $(PNR_SCRIPT)

# Runs a check that must fail, and passes only if it fails with the message given
define expect_failure
	@echo "expecting failure: $(2)"
	@if $(1) > $(CHECKS)/$@.log 2>&1; then \
	    cat $(CHECKS)/$@.log; echo "$@: the check passed a bad input"; exit 1; \
	fi; \
	cat $(CHECKS)/$@.log; \
	if grep -q "$(2)" $(CHECKS)/$@.log; then \
	    echo "$@: refused as expected"; \
	else \
	    echo "$@: failed, but not with '$(2)'"; exit 1; \
	fi
endef

own-checks: scan-sim reset-x power-ratio slvt-share bench-figures

$(CHECKS):
	mkdir -p $@

layout-note:
	@echo "own checks on $(LAYOUT)$(if $(wildcard $(FINAL_LAYOUT)/amo.v),, (no $(FINAL_LAYOUT)/amo.v yet))"

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

scan-sim: layout-note | $(CHECKS)
	scripts/scan_shift --netlist $(LAYOUT_NETLIST) --models $(MACRO_MODELS) --work $(CHECKS)/scan_shift

# One chain tied low inside, and one that passes a flop by
scan-sim-bad: | $(CHECKS)
	mkdir -p $(CHECKS)/scan_shift_bad
	scripts/break_chain cut $(LAYOUT_NETLIST) $(CHECKS)/scan_shift_bad/amo_cut.v
	scripts/break_chain skip $(LAYOUT_NETLIST) $(CHECKS)/scan_shift_bad/amo_skip.v
	$(call expect_failure,scripts/scan_shift --netlist $(CHECKS)/scan_shift_bad/amo_cut.v \
	    --models $(MACRO_MODELS) --work $(CHECKS)/scan_shift_bad/cut,a chain did not shift the pattern)
	$(call expect_failure,scripts/scan_shift --netlist $(CHECKS)/scan_shift_bad/amo_skip.v \
	    --models $(MACRO_MODELS) --work $(CHECKS)/scan_shift_bad/skip,the chains hold)

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

reset-x: layout-note | $(CHECKS)
	scripts/reset_x --netlist $(SYNTH_NETLIST) --netlist $(LAYOUT_NETLIST) \
	    --models $(MACRO_MODELS) --work $(CHECKS)/reset_x

# The bench leaves the core reset untouched
reset-x-bad: | $(CHECKS)
	$(call expect_failure,scripts/reset_x --models $(MACRO_MODELS) --work $(CHECKS)/reset_x_bad \
	    +skip_core_reset,control outputs unknown after reset)

# ----------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------

power-ratio: layout-note | $(CHECKS)
	scripts/power_ratio --netlist $(LAYOUT_NETLIST) --def $(LAYOUT_DEF) $(if $(LAYOUT_SPEF),--spef $(LAYOUT_SPEF)) \
	    --models $(MACRO_MODELS) --limit $(IDLE_POWER_PCT) --work $(CHECKS)/power_ratio

# The workload run taken as the idle one
power-ratio-bad: | $(CHECKS)
	$(call expect_failure,scripts/power_ratio --netlist $(LAYOUT_NETLIST) --def $(LAYOUT_DEF) \
	    $(if $(LAYOUT_SPEF),--spef $(LAYOUT_SPEF)) --idle-run workload --workload-run idle \
	    --models $(MACRO_MODELS) --limit $(IDLE_POWER_PCT) --work $(CHECKS)/power_ratio_bad,of the workload's)

# ----------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------

slvt-share: layout-note | $(CHECKS)
	scripts/slvt_share $(LAYOUT_DEF) $(SLVT_PCT)

slvt-share-bad: | $(CHECKS)
	$(call expect_failure,scripts/slvt_share tests/cases/slvt_heavy.def $(SLVT_PCT),are SLVT)

# ----------------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------------

bench-figures: layout-note | $(CHECKS)
	scripts/bench_figures --netlist $(LAYOUT_NETLIST) --models $(MACRO_MODELS) --limits $(LIMITS) \
	    --work $(CHECKS)/bench_figures

# Limits tighter than the design meets
bench-figures-bad: | $(CHECKS)
	$(call expect_failure,scripts/bench_figures --models $(MACRO_MODELS) --limits tests/cases/tight_bench_limits.toml \
	    --work $(CHECKS)/bench_figures_bad,missed bench_)
