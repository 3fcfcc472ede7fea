# ----------------------------------------------------------------------
# tools.mk  Tool commands of the amo flow
# ----------------------------------------------------------------------
# Included by the Makefile, which runs every command from the project root.

THREADS ?= 4

# Synthesis: $(SYNTHESIZE) OUTDIR
# Writes OUTDIR/amo.v, OUTDIR/synth.log, OUTDIR/cells_by_vt.txt and the
# stages that guide the equivalence check. SYNTH_PARAMETERS in the
# environment overrides top parameters, as in SYNTH_PARAMETERS=LANES=4.
SYNTHESIZE = tclsh tools/synthesize.tcl $(THREADS)

# Placement and routing: $(PNR_SCRIPT) SCRIPT.tcl
# Exits after the script, and with a non-zero status on a Tcl error.
PNR_SCRIPT = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence: $(EQUIVALENCE) NETLIST OUTDIR
# Proves a synthesized or placed netlist, chains stitched, equal to the
# RTL in functional mode. Exits 0 only when the proof is complete.
SYNTH_STAGES ?= build/synth/stages
EQUIVALENCE = tclsh tools/equivalence.tcl $(THREADS) $(SYNTH_STAGES)

# Simulation: $(SIMULATE) SOURCES... --top TOP
SIMULATE = poppy sim --threads $(THREADS) --build-threads $(THREADS)
