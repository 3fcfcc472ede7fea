# ----------------------------------------------------------------------
# tb.mk  Testbench runs of the four-lane build
# ----------------------------------------------------------------------

.PHONY: bench-four-lanes

# ----------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------

FOUR_LANES      := build/lanes4
BENCH_MODELS    := tb/models/fakeram_256x64.v
BENCH_RUN_LIMIT := 600

design_field = $(shell python3 -c 'import json; print(json.load(open("design.json"))$(1))')
design_list  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')

four_lane_sources = $(call design_list,["files"]) $(call design_list,["bench"]["files"]) \
                    $(FOUR_LANES)/rtl_cells.v $(BENCH_MODELS)

# ----------------------------------------------------------------------
# Every run of design.json with LANES = 4
# ----------------------------------------------------------------------

# Each run is a simulation of its own, with the plusargs and seed that
# sign-off gives it. A run passes when the simulator exits 0, the log says
# that amo was built with four lanes and its last line is BENCH PASS.
bench-four-lanes:
	mkdir -p $(FOUR_LANES)
	scripts/cell_models $(FOUR_LANES)/rtl_cells.v $(call design_list,["files"])
	python3 -c 'import json; print("\n".join(entry.split()[0].removeprefix("+test=") + " " + entry \
	    for entry in json.load(open("design.json"))["bench"]["plusargs"]))' > $(FOUR_LANES)/runs.txt
	@passed=0; failed=0; \
	while read -r run plusargs; do \
	    log=$(FOUR_LANES)/$$run.log; \
	    start=$$(date +%s%N); \
	    timeout $(BENCH_RUN_LIMIT) $(SIMULATE) $(four_lane_sources) --top $(call design_field,["bench"]["top"]) +define+AMO_LANES=4 \
	        $$plusargs +period_ns=$(call design_field,["clocks"][0]["period_ns"]) > $$log 2>&1; \
	    code=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ $$code -eq 0 ] && [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" = "BENCH PASS" ] \
	        && ! grep -q "BENCH FAIL" $$log && grep -q "^amo built with 4 lanes" $$log; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-4s %-16s %-34s %4d.%01d s  exit %d\n' $$result $$run "$$plusargs" \
	        $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100)) $$code; \
	    if [ $$result = FAIL ]; then \
	        { grep -m 5 -E 'BENCH FAIL|[Ee]rror' $$log || tail -n 3 $$log; } | sed 's/^/    /'; \
	    fi; \
	done < $(FOUR_LANES)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
