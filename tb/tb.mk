# ----------------------------------------------------------------------
# tb.mk  Testbench runs outside sign-off
# ----------------------------------------------------------------------

.PHONY: bench-four-lanes bench-fast-clock bench-periods

# ----------------------------------------------------------------------
# Every run of design.json with LANES = 4
# ----------------------------------------------------------------------

# Each run is a simulation of its own, with the plusargs and seed that
# sign-off gives it, and must say that amo was built with four lanes.
bench-four-lanes:
	scripts/bench_runs --design design.json --out build/lanes4 --define AMO_LANES=4 \
	    --expect "amo built with 4 lanes"

# ----------------------------------------------------------------------
# Every run at other core periods
# ----------------------------------------------------------------------

# The faster speed grade runs the core at 1.0 ns, five core cycles to an
# APB cycle, so every APB edge keeps one phase to the core clock.
FAST_PERIOD   := 1.0
SWEEP_PERIODS := 1.0 1.02 1.05 1.1 1.111 1.15 1.2 1.25

bench-fast-clock: eco-sources
	scripts/bench_runs --design design.json --out build/fast_clock/frozen --period $(FAST_PERIOD)
	scripts/bench_runs --design build/eco/design.json --out build/fast_clock/eco --period $(FAST_PERIOD) \
	    --model build/eco/tb/models/fakeram_256x64.v

# Outside continuous integration: both RTLs at each period of the sweep
bench-periods: eco-sources
	@failed=0; \
	for period in $(SWEEP_PERIODS); do \
	    scripts/bench_runs --design design.json --out build/periods/frozen_$$period --period $$period || failed=1; \
	    scripts/bench_runs --design build/eco/design.json --out build/periods/eco_$$period --period $$period \
	        --model build/eco/tb/models/fakeram_256x64.v || failed=1; \
	done; \
	[ $$failed -eq 0 ]
