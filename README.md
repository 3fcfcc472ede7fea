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

![Routed layout of the 1.0 GHz grade, run F6](doc/images/amo_routed.png)

Way 0's macros stand in the north row and way 1's in the south, in
mirrored pairs about the middle band, where each word's line bits run
over its column on M5 and M7.

## Status

**Release 1.5.1**, six databases, all signed off:

| Database | Sign-off level | Build | What it is |
|---|---|---|---|
| Frozen | `amo` | `make final` | the frozen RTL at 850 MHz, poison outputs tied low |
| ECO | `amo-eco` | `make eco` | the frozen database with the late change that poisons uncorrectable words, as a scripted ECO |
| 1.0 GHz grade | `amo_fast` | `make fast-final` | the ECO's function at 1.0 GHz on the same outline, with a spare-cell field |
| Metal revision | `amo_fast_metal` | `make metal` | the grade with `ERR_STICKY` bit 4, in new metal only |
| Compact derivative | `amo_compact` | `make compact-final` | the metal revision's function at 850 MHz in 80% of the area |
| Half derivative | `amo_half` | `make half-final` | the same with 128 sets in half-depth macros, in 56.9% of the area |

All six give **SIGNOFF PASS** with every own check from one clean-checkout
`make signoff SIGNOFF_FLAGS=--record` (run C9, commit `4988bae`, 70 of 70
steps). Release 1.5's `signoff run --release` passed (run R7); it was not
rerun for 1.5.1.
The six final DEFs are equal, byte for byte, to release 1.5's (run C7).
Release 1.5.1 changes only the equivalence check of the metal revision,
which a rebuild of release 1.5 on another machine had left undecided
(runs C8 and Q2). No row stands in `tb/pending` or `signoff/pending`.
Release history and the full list of known limits are in the
[release notes](doc/release_notes.rst).

## Requirements and results

Figures are sign-off's in run R7, equal in run C9, and the own checks' in run C9
([run table](runs/index.rst)). Macro timing, power
and IR drop rest on the typical-only SRAM view and are estimates.

| Requirement | Limit | Frozen | ECO | Grade | Metal | Compact | Half |
|---|---|---|---|---|---|---|---|
| Setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 | +41.3 ps | +31.8 ps | +35.6 ps at 1.0 ns | +35.0 ps at 1.0 ns | +58.0 ps | +63.1 ps |
| Setup, shift, SS, 10 ns | slack >= 0 | +397.6 ps | +398.2 ps | +311.4 ps | +311.2 ps | +376.8 ps | +404.0 ps |
| Hold, func and shift, FF | slack >= 0 | +1.0 ps | +1.5 ps | +1.9 ps | +1.9 ps | +2.4 ps | +3.1 ps |
| Clock skew over all sinks, SS (own check) | at most 80 ps | 21.3 ps | 21.1 ps | 32.1 ps | 32.5 ps | 22.7 ps | 23.1 ps |
| Port registers from the mean clock arrival | 5% of the period | 11.5 ps | 11.8 ps | 11.2 ps | 11.2 ps | 11.3 ps | 11.3 ps |
| Static IR drop per rail | at most 3% | 0.62% | 0.62% | 0.71% | 0.71% | 0.83% | 1.16% |
| Idle against workload power, standard cells (own check) | at most 15% | 3.55% | 3.54% | 7.65% | 7.65% | 7.39% | 6.16% |
| SLVT share of cells (own check) | at most 32% | 0.31% | 0.31% | 0.65% | 0.65% | 0.29% | 0.20% |
| Workload power | 62.0 mW for the grade | 51.46 mW | 51.50 mW | 60.68 mW | 60.68 mW | 52.10 mW | 54.79 mW |
| Update interval, read-merge latency | 2.0, 8 cycles | 2.0, 4 | 2.0, 4 | 2.0, 4 | 2.0, 4 | 2.0, 4 | 2.0, 4 |
| Die | frozen outline; goals 28,872 and 20,932 um2 | 36,090 um2, 1.59:1 | the same | the same | the same | 28,867 um2, 1.51:1 | 20,523 um2, 2.125:1 |
| Router violations, DRC beyond stock, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Coverage (lines, branches); mutants caught | 90%; 85% and 70% | 99.3%, 99.2%; 100% | the same | the same | the same | the same | 99.4%, 99.2%; 100% |
| Cells, synthesized | at most 100,000 | 30,824 | 31,084 | 31,559 | 31,454 | 31,029 | 30,540 |

The ECO added 409, removed 84 and resized or moved no cells, within its
limits, and the metal revision added, removed, resized and moved none.
Scan shift through every chain, four-state reset, the views check and the
project's equivalence of each routed netlist pass for every database, and
the floorplan check with its bad case for the frozen design, the grade and
both derivatives (run C9).

## Open points for a chip team

- Hold margins are thin, +1.0 to +3.1 ps over the 8 ps uncertainty, from
  the block timed alone. Flat timing at a top was not run.
- Macro timing, power and IR drop are estimates from the typical-only
  SRAM view and the fixed 1.2 mW (1.412 mW at 1.0 GHz) per macro.
- The home line has no poison input, so a poisoned word's poison must
  reach the slice by another path (Insolation-AMO Interface, sections 5
  and 8.1).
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
in four lanes side by side (6 min 7 s on 15 cores, run CI7).

| Target | What it does |
|---|---|
| `make signoff` | every database from synthesis to GDS and views, its sign-off run and every own check (119 minutes on this project's 15-core machine, run C9, and 231 minutes on another 15-core machine, run C8); `SIGNOFF_FLAGS=--record` records the figures, `--release` holds the runs to the release bars |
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
