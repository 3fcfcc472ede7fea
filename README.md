# Insolation-AMO

Insolation-AMO (top module `amo`) is the update-only line cache and merge
engine of one L2 slice of a 96-core server processor. It accumulates
commutative updates (add, AND, OR, XOR, signed and unsigned min and max, at
32 and 64 bits) in partial lines held without ownership in 20 single-port
SRAM macros, sends a partial line home on eviction or probe, and answers a
local read by merging the home's reduced line with its own partial. It is
one flat ASAP7 block at 850 MHz.

![Routed layout, run W2](doc/images/amo_routed.png)

The picture shows the routed block of run W2: the north macro row (way 0)
and the south row (way 1) in mirrored pairs, the middle band with the word
columns' decoders, lanes and snapshots, and each word's 64-bit line bits
running over its column on M5 and M7 (`make readme-picture` makes it from
the flow's own picture).

## Status

The frozen design is **signed off**: run W2 of `signoff run
signoff/amo.toml` gave SIGNOFF PASS (28 checks passed, five not
applicable), and every own check passed and refused its bad input
(`make signoff`). The block as a whole is not yet complete, because the
late change is still to be taken as an ECO (below). Figures come from
commit `20c74f7`, at which the outline was frozen, and W2 is recorded in
`runs/first_signoff.rst`.

RTL is frozen at commit `6bc1d29`: `rtl/` has not changed since, and a
change now needs a reason from a report, a review or a failing test. The
outline derived from the frozen synthesis at 54% utilisation near 1.6:1 is
fixed in `flow/outline.tcl`:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 239.544 | 150.660 | 36,089.7 |
| Core | 237.384 | 148.500 | 35,251.5 |

The late change that drives the poison bits (requirement 11) is not made
yet, so the poison outputs are tied low and the ECO database, its sign-off
and its hand-off views do not exist.

## Open points and known limits

- The late change (requirement 11) is not taken yet: no ECO script,
  patch, database or hand-off views of it exist.
- `LANES` is 8. Four lanes were synthesized once (run S1) but are not
  simulated, so review finding R3's four-lane case is untested.
- The pipeline model merges at the edge before a free lane cycle, while
  the RTL merges the first home line to arrive. Only the testbench covers
  the RTL's order (specification, section 12.3.5).
- In the register block, the acknowledge, the core-side read data and the
  held command fields take no reset, so that an access is answered with
  `apb_pslverr` exactly when it had no effect. This rule needs the core to
  stay inactive for about 20 core cycles after its reset, which the
  256-cycle tag initialisation gives.
- The testbench does not reach counter saturation at 0xFFFF or the
  `test_mode` reset bypass; the scan shift simulation covers the bypass in
  shift mode only.
- Below each clock gate the tree is balanced in delay, not in buffer
  levels (`runs/first_route.rst`).
- Sign-off's `rtl` check rests 742 of 27,475 compare points on random
  cycles rather than a proof.

## Targets and results

Each figure below names the run that measured it. Runs are listed in
`runs/index.rst` with their records, and the sign-off figures are kept in
`runs/signoff.csv`. Timing through the SRAM macros rests on their
typical-only view, derated by 10%, so it is an estimate, as are power and
IR drop, which include the macros only as 1.2 mW each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.176 ns | +70.1 ps | W2 |
| Setup, shift, SS | slack >= 0 at 10 ns | +396.8 ps | W2 |
| Hold, func and shift, FF | slack >= 0 | +11.1 ps | W2 |
| Clock skew over all sinks, macros included | at most 80 ps | 21.9 ps at SS, 15.2 ps at FF | W2 (own check) |
| Port registers from the mean clock arrival | 5% of the period (58.8 ps) | 12.2 ps | W2 |
| Clock-pin slew at TT | at most 60 ps | 30.3 ps | W2 |
| Static IR drop per rail, 1.2 mW per macro | at most 3% | 0.62% | W2 |
| Standard-cell idle power against the workload | at most 15% | 3.5% | W2 (own check) |
| SLVT share of cells | at most 32% | 0.3% | W2 (own check) |
| Update throughput | at most 2.0 cycles per update | 2.0 | W2, test=workload |
| Read-merge latency without contention | at most 8 cycles | 4 | W2, test=reads |
| Utilisation, cells and macros over the core | 54% at the floorplan | 53.8% at the floorplan, 58.0% routed | P1, W2 |
| Router violations, DRC beyond stock, LVS | none | 0, 0, pass | W2 |
| Cells | about 50,000 planned | 30,824 synthesized, 40,354 placed | W2 |
| Coverage, lines and branches | at least 90% | 98.3%, 97.5% | W2 |
| Mutants caught, all and control | 85% and 70% | 100%, 100% | W2 |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, reference model and the SRAM simulation model |
| `doc/` | specification, interface and design-review table |
| `model/` | message and pipeline models of the protocol (`make model`) |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | layout scripts, one per stage, with their settings and the frozen outline |
| `scripts/` | the project's own checks and small helpers of the build |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs, their records and the recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/cases/` | inputs that the project's own checks must refuse |

## Tools

The project needs the sign-off command `signoff`, which judges the block,
and four tools for synthesis, placement and routing, simulation and
equivalence, named with their versions in `tools/README.rst`. OpenROAD
draws the pictures and computes the idle-power ratio, KLayout merges the
GDS, Verilator runs the testbench under sign-off, ImageMagick scales the
README picture, and the protocol models need Rumur (`apt-get install
rumur`, which `make model` does when it is missing). The ASAP7 platform of
OpenROAD-flow-scripts is read where it is installed
(`$FLOW_HOME/platforms/asap7`), and none of its files is copied.

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs the sign-off checks of lock, design, testbench, coverage and
mutants, the flow from synthesis to detailed placement, the equivalence of
the placed netlist with the RTL, the early sign-off of the placed design
and the floorplan check with its bad case, and ends with a count of passed
and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis and layout up to the scan-stitched detailed placement |
| `make final` | clock tree, routing, repair, final database, GDS and picture |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off run and every own check, each with its bad input |
| `make model` | the message and pipeline models (outside CI, about six minutes) |

`build/` may be a link to a cache folder. Each stage is redone only when
the content of its inputs changes, so a fresh checkout rebuilds nothing
that the cache already holds.
