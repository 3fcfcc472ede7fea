# Insolation-AMO

Insolation-AMO (top module `amo`) is the update-only line cache and merge
engine of one L2 slice of a 96-core server processor. It accumulates
commutative updates (add, AND, OR, XOR, signed and unsigned min and max, at
32 and 64 bits) in partial lines held without ownership in 20 single-port
SRAM macros, sends a partial line home on eviction or probe, and answers a
local read by merging the home's reduced line with its own partial. A
stored word read with an uncorrectable error is poisoned on the outgoing
line instead of merged. It is one flat ASAP7 block at 850 MHz.

![Routed layout of the ECO database, run E1](doc/images/amo_routed.png)

The picture shows the routed ECO database of run E1: the north macro row
(way 0) and the south row (way 1) in mirrored pairs, the middle band with
the word columns' decoders, lanes and snapshots, and each word's 64-bit
line bits running over its column on M5 and M7 (`make readme-picture`
makes it from the flow's own picture).

## Status

**Release 1.0.1.** The block is handed over as two databases with one
outline, pin map and power grid:

- the frozen database (`make final`), the signed-off design of the frozen
  RTL, with the poison outputs tied low;
- the ECO database (`make eco`), the frozen database with the late change
  that poisons uncorrectable words, taken as a scripted ECO.

Release 1.0.1 corrects the testbench and leaves the RTL and both
databases as they were in release 1.0. The bench now passes every run of
both RTLs at any core period from 1.0 to 1.25 ns (CI runs them at 1.0 ns),
and it brings the three error counters to 0xFFFF and tests the `test_mode`
reset bypass (runs B1 to B3). One `make signoff` from a fresh clone of
commit `be8eb82` rebuilt both databases from committed files and gave
**SIGNOFF PASS** for `signoff/amo.toml` and for `signoff/amo_eco.toml`,
with every own check passing and refusing its bad input (run C2). Both
configurations then passed `signoff run --release` at commit `388db34`
(run R2). The final DEFs are the same, byte for byte, as those of release
1.0 (run C1), and the GDS files differ from them only in the writer's time
stamps. The figures below come from runs C2 and R2, and equal those of C1
but for the testbench's coverage.

RTL is frozen at commit `6bc1d29`, and `rtl/` has not changed since: the
late change is a patch in `eco/` that make applies to a copy. The outline
derived from the frozen synthesis at 54% utilisation near 1.6:1 is fixed in
`flow/outline.tcl` and stands in the specification's limits:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 239.544 | 150.660 | 36,089.7 |
| Core | 237.384 | 148.500 | 35,251.5 |

The ECO changed no port, pin, pin position, outline or macro. Its changed
instances and nets are listed in [`eco/changes.txt`](eco/changes.txt): 409
instances added, 84 removed, none resized or moved. That list compares the
two final DEFs net by net and counts 686 existing nets whose wires changed,
367 new nets and 54 removed ones. Sign-off's `frozen` check counts 1,095
nets rerouted by its own rule, which also takes the nets whose wires the
router moved aside (run E1), and that is the figure in the table below and
the one that the ECO's goal limits.
The chip team's notes on placing and connecting the block, its views and
what differs between the two databases are in
[`doc/integration.rst`](doc/integration.rst).

## Open points and known limits

- Sign-off's `rtl` check rests 744 of 27,475 compare points of the frozen
  netlist, and 714 of 27,667 of the ECO's, on random cycles rather than a
  proof. All of them are parity trees of the SEC-DED and tag-parity logic,
  which synthesis shapes differently from the RTL; three synthesis and
  layout variants did not remove them (run Q1). The
  project's equivalence check proves both routed netlists equal to their
  RTL in full.
- Hold slack at the fast corner is +1.0 ps (frozen) and +1.5 ps (ECO) over
  the SDC's hold uncertainty of 8 ps, since the repair no longer pads
  endpoints beyond the measured difference between the flow and sign-off
  (run H1).
- The home line has no poison input. The coherence agent must keep a
  poisoned word out of its home copy, and a later home line returns that
  word without its poison bit, so its poison must reach the slice by
  another path (Insolation-AMO Interface, sections 5 and 8.1).
- Four lanes (`LANES = 4`) pass every testbench run of the frozen RTL in
  CI (`make bench-four-lanes`), and the ECO's twelve runs passed with four
  lanes once outside CI, but four lanes were not laid out or signed off.
- In the register block, the acknowledge, the core-side read data and the
  held command fields take no reset, so that an access is answered with
  `apb_pslverr` exactly when it had no effect. This rule needs the core to
  stay inactive for about 20 core cycles after its reset, which the
  256-cycle tag initialisation gives.
- The testbench leaves two cases that the interface leaves free
  unexercised: a reset released at the same instant as a clock edge, and a
  counter cleared in a cycle in which it counts (run B3). Gate-level
  simulation runs at 1.176 ns only.
- The pipeline model now follows the RTL's merge order, but nothing proves
  that its schedule is the RTL's; directed tests compare them
  (Insolation-AMO Specification, section 12.3.6).
- Below each clock gate the tree is balanced in delay, not in buffer
  levels (runs L1 to L4).
- The SRAM macro has a typical-only view and no layout, so macro timing,
  power and IR drop are estimates, and the three SPEF views carry the same
  RC, because the kit's extraction rules hold one process corner.

## Targets and results

Each figure below names the run that measured it. Runs are listed in
`runs/index.rst` with their records, and the sign-off figures of both
configurations are kept in `runs/signoff.csv`. Timing through the SRAM
macros rests on their typical-only view, derated by 10%, so it is an
estimate, as are power and IR drop, which include the macros only as
1.2 mW each.

| Target | Limit | Frozen (C2) | ECO (C2) |
|---|---|---|---|
| Setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.176 ns | +41.3 ps | +31.8 ps |
| Setup, shift, SS | slack >= 0 at 10 ns | +397.6 ps | +398.2 ps |
| Hold, func and shift, FF | slack >= 0 | +1.0 ps | +1.5 ps |
| Clock skew over all sinks, macros included | at most 80 ps | 21.3 ps at SS, 14.6 ps at FF (own check) | 21.1 ps at SS, 14.2 ps at FF (own check) |
| Port registers from the mean clock arrival | 5% of the period (58.8 ps) | 11.5 ps | 11.8 ps |
| Clock-pin slew at TT | at most 60 ps | 30.2 ps | 31.0 ps |
| Static IR drop per rail, 1.2 mW per macro | at most 3% | 0.62% | 0.62% |
| Power of the workload | no limit | 51.46 mW | 51.50 mW |
| Standard-cell idle power against the workload | at most 15% | 3.55% (own check) | 3.54% (own check) |
| SLVT share of cells | at most 32% | 0.3% (own check) | 0.3% (own check) |
| Update throughput | at most 2.0 cycles per update | 2.0 | 2.0 |
| Read-merge latency without contention | at most 8 cycles | 4 | 4 |
| Die area (frozen outline) | 36,089 to 36,090 um2 | 36,090 | 36,090 |
| Utilisation, cells and macros over the core | 54% at the floorplan | 57.2% routed | 57.3% routed |
| Router violations, DRC beyond stock, LVS | none | 0, 0, pass | 0, 0, pass |
| Cells | at most 100,000, the specification's ceiling | 30,824 synthesized, 36,857 placed | 31,084 synthesized, 37,182 placed |
| Coverage, lines and branches | at least 90% | 99.3%, 99.2% | 99.3%, 99.2% |
| Mutants caught, all and control | 85% and 70% | 100%, 100% | 100%, 100% |
| ECO: cells added, removed, resized, moved | 510, 120, 20, 0 at most | n/a | 409, 84, 0, 0 |
| ECO: nets rerouted | at most 1,500 | n/a | 1,095 |

The cell count per unit, against the plan, is in the Insolation-AMO
Specification, section 10.3. The block is one flat level with no hardened partitions, so
sign-off times it whole and the flat timing across a hierarchy that a
partitioned design needs does not apply.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the frozen block, one module per file |
| `tb/` | top-level testbench, reference model and the SRAM simulation model |
| `eco/` | the late change as RTL and testbench patches, its make rules and the list of changed instances |
| `doc/` | specification, interface, design review and integration notes |
| `model/` | message and pipeline models of the protocol (`make model`) |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | layout scripts, one per stage and one per ECO step, with their settings and the frozen outline |
| `scripts/` | the project's own checks and small helpers of the build |
| `signoff/` | sign-off configurations of both databases and the specification's locked limits |
| `runs/` | table of runs, their records and the recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/cases/` | inputs that the project's own checks must refuse |

## Tools

The project needs the sign-off command `signoff`, which judges the block,
and four tools for synthesis, placement and routing, simulation and
equivalence, named with their versions and the steps that each runs in
`tools/README.rst`. OpenROAD draws the pictures and computes the idle-power
ratio, KLayout merges the GDS, Verilator runs the testbench under sign-off,
ImageMagick scales the README picture, and the protocol models need Rumur
(`apt-get install rumur`, which `make model` does when it is missing). The
ASAP7 platform of OpenROAD-flow-scripts is read where it is installed
(`$FLOW_HOME/platforms/asap7`), and none of its files is copied.

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs the sign-off checks of lock, design, testbench, coverage and
mutants for the frozen RTL and for the ECO's patched copy, every testbench
run with four lanes and every run of both RTLs at a 1.0 ns core period, the flow from synthesis to detailed placement, the
equivalence of the placed netlist with the RTL, the early sign-off of the
placed design, the floorplan check and the views check with their bad
cases, and ends with a count of passed and failed steps (about 7 minutes).

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis and layout up to the scan-stitched detailed placement |
| `make final` | clock tree, routing, repair, final database, GDS and picture of the frozen design |
| `make eco` | the ECO on the frozen final database, into `build/eco/` |
| `make views` | hand-off views of both databases in `build/views/frozen/` and `build/views/eco/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make check-views` | holds each view to its database |
| `make eco-changes` | writes `eco/changes.txt` from the two final DEFs |
| `make bench-four-lanes` | every testbench run with `LANES = 4` |
| `make bench-fast-clock` | every testbench run of both RTLs at a 1.0 ns core period |
| `make bench-periods` | every testbench run of both RTLs at eight core periods from 1.0 to 1.25 ns (outside CI, about two minutes) |
| `make signoff` | both databases, both sign-off runs, equivalence, views and every own check, each with its bad input (about an hour) |
| `make model` | the message and pipeline models (outside CI, about seven minutes) |

`make signoff SIGNOFF_FLAGS=--record` also records the figures, and
`SIGNOFF_FLAGS=--release` holds both runs to the release bars. `build/`
may be a link to a cache folder. Each stage is redone only when the
content of its inputs changes, so a fresh checkout rebuilds nothing that
the cache already holds.
