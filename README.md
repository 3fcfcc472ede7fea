# Insolation-AMO

Insolation-AMO (top module `amo`) is the update-only line cache and merge
engine of one L2 slice of a 96-core server processor. It accumulates
commutative updates (add, AND, OR, XOR, signed and unsigned min and max, at
32 and 64 bits) in partial lines held without ownership in 20 single-port
SRAM macros, sends a partial line home on eviction or probe, and answers a
local read by merging the home's reduced line with its own partial. It is
one flat ASAP7 block at 850 MHz.

![Placed layout, run P1](doc/images/amo_placed.png)

The picture shows run P1 after detailed placement: the north macro row
(way 0) and the south row (way 1) in mirrored pairs, the middle band with
the word columns' decoders, lanes and snapshots, and the pins over their
columns (`make readme-picture` makes it from `build/place/amo.png`).

## Status

The design is **not signed off**. The specification, interface, RTL,
testbench and the layout flow to a scan-stitched detailed placement stand;
the clock tree, routing and a whole sign-off run do not yet. RTL is not
frozen, so the outline below is the one derived from the first synthesis
and may still move. Figures below come from commit `6bc1d29` unless a run
names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, func | 1.176 ns | +31.7 ps worst setup slack, ideal clocks | P1 |
| Update throughput | at most 2.0 cycles per update | 2.0 | testbench, test=workload |
| Read-merge latency without contention | at most 8 cycles | 4 | testbench, test=reads |
| Utilisation at the floorplan | 54% | 53.8% | P1 |
| Aspect ratio | near 1.6:1 | 1.60 (237.4 x 148.5 um core) | P1 |
| Standard cells after synthesis | about 50,000 planned | 30,826 | S1 |
| SLVT share of cells | at most 32% | 3.4% after synthesis | S1 |
| Hold at FF, skew, IR drop, idle power, DRC, LVS | requirements 1, 7, 9 | not yet measured | |

Runs are listed in `runs/index.rst`, each with its record.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, reference model and the SRAM simulation model |
| `doc/` | specification, interface and design-review table |
| `model/` | message and pipeline models of the protocol (`make model`) |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | layout scripts, one per stage, with their settings |
| `scripts/` | the project's own checks and small helpers of the build |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/` | inputs that the project's own checks must refuse |

## Tools

The project needs the sign-off command `signoff`, which judges every
level, and four tools for synthesis, placement and routing, simulation and
equivalence, named with their versions in `tools/README.rst`. OpenROAD
draws the pictures, KLayout merges the GDS, Verilator runs the testbench
under sign-off, and the protocol models need Rumur (`apt-get install
rumur`). The ASAP7 platform of OpenROAD-flow-scripts is read where it is
installed (`$FLOW_HOME/platforms/asap7`) and none of its files is copied.

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs the sign-off checks of lock, design, testbench, coverage and
mutants, the flow from synthesis to detailed placement, the equivalence of
the placed netlist with the RTL, the early sign-off of the placed design
and the floorplan check, and ends with a count of passed and failed steps.
`make place` builds the layout up to detailed placement, and `make model`
runs the protocol models. `build/` may be a link to a cache folder, and
each stage is redone only when the content of its inputs changes.
