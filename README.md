# Insolation-AMO

Insolation-AMO (top module `amo`) is the update-only line cache and merge
engine of one L2 slice of a 96-core server processor. It accumulates
commutative updates (add, AND, OR, XOR, signed and unsigned min and max, at
32 and 64 bits) in partial lines held without ownership in 20 single-port
SRAM macros, sends a partial line home on eviction or probe, and answers a
local read by merging the home's reduced line with its own partial. A
stored word read with an uncorrectable error is poisoned on the outgoing
line instead of merged. It is one flat ASAP7 block at 850 MHz, with a
1.0 GHz grade that replaces it in place and two derivatives for smaller
tiles.

![Routed layout of the 1.0 GHz grade, run C10](doc/images/amo_routed.png)

Way 0's macros stand in the north row and way 1's in the south, in
mirrored pairs about the middle band, where each word's line bits run
over its column on M5 and M7.

## Status

**Release 1.5.2**, six databases, all signed off:

| Database | Sign-off level | Build | What it is |
|---|---|---|---|
| Frozen | `amo` | `make final` | the frozen RTL at 850 MHz, poison outputs tied low |
| ECO | `amo-eco` | `make eco` | the frozen database with the late change that poisons uncorrectable words, as a scripted ECO |
| 1.0 GHz grade | `amo_fast` | `make fast-final` | the ECO's function at 1.0 GHz on the same outline, with a spare-cell field |
| Metal revision | `amo_fast_metal` | `make metal` | the grade with `ERR_STICKY` bit 4, in new metal only |
| Compact derivative | `amo_compact` | `make compact-final` | the metal revision's function at 850 MHz in 80% of the area |
| Half derivative | `amo_half` | `make half-final` | the same with 128 sets in half-depth macros, in 56.9% of the area |

All six give **SIGNOFF PASS** with every own check from one clean-checkout
`make signoff SIGNOFF_FLAGS=--record` (run C10, commit `5c55f7b`, 70 of 70
steps), and `signoff run --release` passed for all six on the same build
(run R8).
Release 1.5.2 poisons, on a response whose home line is included, every
word that the block sent home poisoned in an EVICT or PROBE_ACK after the
read's READ_HOME (Insolation-AMO Interface, section 8.1). The frozen
database is unchanged, byte for byte. The ECO was taken again on it (run
E2), and the grade, the metal revision and both derivatives were laid out
again from their RTL. Every script and patch of the ECO and of the metal
revision still runs in the build, so none is kept outside it. No row
stands in `tb/pending` or `signoff/pending`.
Release history and the full list of known limits are in the
[release notes](doc/release_notes.rst).

## Requirements and results

Figures are sign-off's and the own checks' in run C10
([run table](runs/index.rst)). Macro timing, power
and IR drop rest on the typical-only SRAM view and are estimates.

| Requirement | Limit | Frozen | ECO | Grade | Metal | Compact | Half |
|---|---|---|---|---|---|---|---|
| Setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 | +41.3 ps | +40.2 ps | +46.2 ps at 1.0 ns | +46.2 ps at 1.0 ns | +30.0 ps | +54.2 ps |
| Setup, shift, SS, 10 ns | slack >= 0 | +397.6 ps | +397.6 ps | +322.8 ps | +322.7 ps | +391.9 ps | +363.4 ps |
| Hold, func and shift, FF | slack >= 0 | +1.0 ps | +0.6 ps | +1.9 ps | +1.9 ps | +0.8 ps | +3.0 ps |
| Clock skew over all sinks, SS (own check) | at most 80 ps | 21.3 ps | 40.1 ps | 22.4 ps | 22.4 ps | 20.7 ps | 24.6 ps |
| Port registers from the mean clock arrival | 5% of the period | 11.5 ps | 27.0 ps | 7.3 ps | 7.6 ps | 8.6 ps | 11.8 ps |
| Static IR drop per rail | at most 3% | 0.62% | 0.65% | 0.92% | 0.92% | 0.83% | 1.16% |
| Idle against workload power, standard cells (own check) | at most 15% | 3.55% | 3.47% | 7.89% | 7.89% | 7.37% | 6.53% |
| SLVT share of cells (own check) | at most 32% | 0.31% | 0.31% | 0.75% | 0.75% | 0.30% | 0.16% |
| Workload power | 62.0 mW for the grade | 51.46 mW | 51.66 mW | 61.11 mW | 61.12 mW | 52.15 mW | 55.23 mW |
| Update interval, read-merge latency | 2.0, 8 cycles | 2.0, 4 | 2.0, 4 | 2.0, 4 | 2.0, 4 | 2.0, 4 | 2.0, 4 |
| Die | frozen outline; goals 28,872 and 20,932 um2 | 36,090 um2, 1.59:1 | the same | the same | the same | 28,867 um2, 1.51:1 | 20,523 um2, 2.125:1 |
| Router violations, DRC beyond stock, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Coverage (lines, branches); mutants caught | 90%; 85% and 70% | 99.3%, 99.2%; 100% | the same | the same | 99.4%, 99.2%; 100% | the same | the same |
| Cells, synthesized | at most 100,000 | 30,824 | 31,417 | 31,866 | 31,827 | 31,428 | 30,990 |

The ECO added 875, removed 78 and resized or moved no cells, within its
goals, and the metal revision added, removed, resized and moved none.
Scan shift through every chain, four-state reset, the views check and the
project's equivalence of each routed netlist pass for every database, and
the floorplan check with its bad case for the frozen design, the grade and
both derivatives (run C10).

## Open points for a chip team

- Hold margins are thin, +0.6 to +3.0 ps over the 8 ps uncertainty, from
  the block timed alone. Flat timing at a top was not run.
- Macro timing, power and IR drop are estimates from the typical-only
  SRAM view and the fixed 1.2 mW (1.412 mW at 1.0 GHz) per macro.
- The home line has no poison input. The block marks a word that it sent
  poisoned again only on an included response to a read whose READ_HOME
  the message followed. Otherwise the poison must reach the slice by
  another path (Insolation-AMO Interface, sections 5 and 8.1).
- No test sends a data message in the cycles between a home line and its
  preselect, where two mutants of the included-response logic survive
  (run P1).
- The ECO's 102 flops of the race controller all shift in chain 6, which
  holds 1,131 flops against 1,022 to 1,045 in the others (Insolation-AMO
  Integration Notes, section 7).
- The half derivative's outline is 2.125:1, not near 1.6:1, because
  half-depth macros halve the rows' height but not their width
  (Insolation-AMO Specification, section 16.3). It has 128 sets, ends its
  tag initialisation 128 edges after the core reset and reads `ID`
  0x414D_4F12.
- The derivatives' pin positions are their own: use their pin maps
  (Insolation-AMO Integration Notes, sections 13.3 and 14.3).
- Every spare flop is on the ungated `core_clk`, so a metal change cannot
  add a flop on `apb_pclk` or behind a clock gate.
- Sign-off's `rtl` check rests some parity-tree compare points on random
  cycles. The project's equivalence check proves every routed netlist in
  full. Only the metal revision's proof takes one search path in every
  run; the others search by wall time and decided in every recorded run.
  On a copy of the metal netlist with an inverted gate the proof ends
  undecided, not with a difference (run Q2).

The chip team's notes on placing and connecting each database are in the
[integration notes](doc/integration.rst), the design in the
[specification](doc/specification.rst), the ports and registers in the
[interface](doc/interface.rst) and the review of the plans in the
[design review](doc/design_review.rst).

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks on the
frozen RTL and each patched copy, the flow to detailed placement with
equivalence, early sign-off and the floorplan check for the frozen design,
the grade and both derivatives, and the own checks with their bad inputs,
in four lanes side by side (11 min 54 s on 15 cores while a `make signoff` ran beside it, run CI8).

| Target | What it does |
|---|---|
| `make signoff` | every database from synthesis to GDS and views, its sign-off run and every own check (157 minutes on this project's 15-core machine with release runs beside it, run C10, and 231 minutes on another 15-core machine, run C8); `SIGNOFF_FLAGS=--record` records the figures, `--release` holds the runs to the release bars |
| `make views`, `make check-views` | hand-off views of every database (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) in `build/views/`, held to their databases |
| `make half-signoff`, `make compact-signoff`, `make fast-signoff`, `make metal-signoff` | one database's sign-off run and own checks |
| `make model` | the message and pipeline models (outside CI) |

`build/` may be a link to a cache folder: a stage is redone only when
its inputs' content changes.

RTL is in `rtl/` (frozen), with the later changes as patches in `eco/`,
`fast/`, `metal/` and `half/` that make applies to copies. Constraints by
mode are in `constraints/`, layout scripts and settings by stage in
`flow/`, sign-off configurations and the specification's limits in
`signoff/`, run records in `runs/`, and bad inputs of the own checks in
`tests/cases/`.

## Tools

The project needs the sign-off command `signoff`, which judges every
database, and four tools for synthesis, placement and routing, simulation
and equivalence, named with their versions and steps in
[`tools/README.rst`](tools/README.rst). OpenROAD draws and ImageMagick
scales the pictures, KLayout merges the GDS, Verilator runs the bench
under sign-off and the width lint, SymbiYosys proves the grade's macro enables, and the protocol
models need Rumur (`make model` installs it when it is missing).
The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed
(`$FLOW_HOME/platforms/asap7`), and none of its files is copied.
