# Insolation-AMO

Insolation-AMO (top module `amo`) is the update-only line cache and merge
engine of one L2 slice of a 96-core server processor. It accumulates
commutative updates (add, AND, OR, XOR, signed and unsigned min and max, at
32 and 64 bits) in partial lines held without ownership in 20 single-port
SRAM macros, sends a partial line home on eviction or probe, and answers a
local read by merging the home's reduced line with its own partial. A
stored word read with an uncorrectable error is poisoned on the outgoing
line instead of merged. It is one flat ASAP7 block, at 850 MHz and, in a
second speed grade that replaces it in place, at 1.0 GHz. The 1.0 GHz grade
carries a field of spare cells and revision cells in its base layers, and a
metal-only revision of it adds an error bit. A compact derivative has the
metal revision's function at 850 MHz in 80% of the area.

![Routed layout of the 1.0 GHz grade, run F6](doc/images/amo_routed.png)

The picture shows the routed 1.0 GHz grade of run F6: the north macro row
(way 0) and the south row (way 1) in mirrored pairs, the middle band with
the word columns' decoders, lanes and snapshots, and each word's 64-bit
line bits running over its column on M5 and M7 (`make readme-picture`
makes it from the flow's own picture).

## Status

**Release 1.4.** The block is handed over as four
databases with one outline, pin map and power grid, and a compact
derivative of its own outline:

- the frozen database (`make final`), the signed-off 850 MHz design of the
  frozen RTL, with the poison outputs tied low;
- the ECO database (`make eco`), the frozen database with the late change
  that poisons uncorrectable words, taken as a scripted ECO;
- the 1.0 GHz grade (`make fast-final`, sign-off level `amo_fast`), the
  ECO's RTL with the timing changes of its own and eight revision tie
  pairs, laid out at 1.0 ns on the released floorplan with a field of 35
  spare-cell groups (Insolation-AMO Specification, section 14);
- the metal revision (`make metal`, sign-off level `amo_fast_metal`), the
  grade's final database with `ERR_STICKY` bit 4 (dropped operand) and
  revision 0x02 built from 21 spare cells, two tie swaps and new metal
  only: no cell added, removed, resized or moved, and only the 48 changed
  nets with other wires (`metal/changes.txt`);
- the compact derivative (`make compact-final`, sign-off level
  `amo_compact`), the metal revision's RTL as ordinary logic, synthesized
  at 850 MHz and laid out in a die of 208.818 x 138.240 um (28,867 um2,
  80.0% of the released 36,089.7 um2, under the goal of 28,872), with its
  own floorplan, pin map, grid, clock tree and a field of 31 spare groups
  (Insolation-AMO Specification, section 15).

All five give **SIGNOFF PASS** from one clean-checkout
`make signoff SIGNOFF_FLAGS=--record` (run C6, commit `dbbf0e1`, 55 of 55
steps), with every own check of each passing, and from
`signoff run --release` with the lock compared (run R6, commit `25b7578`)
([run record](runs/compact_release.rst)). The four released databases'
final DEFs are equal, byte for byte, to those of run C5, and rtl/, the
released constraints, the patches in `eco/`, `fast/` and `metal/` and the
released levels' flow settings did not change in release 1.4. The
derivative's floorplan comes from runs K1 and K2
([run record](runs/compact_floorplan.rst)). Earlier releases stay
buildable from their commits, 1.2 from `6c2bc59` and 1.3 from `6a92caf`.
No row stands in `tb/pending` or `signoff/pending`.

Release 1.2 revised the 1.0 GHz grade for power: it clocks only the
macros that a slot loads and enables each way's macros from that way's
own tag compare without the parity check, and a formal proof,
`make fast-enable-cover`, shows for every content of the tag macros that
each macro whose output a slot loads was enabled and clocked. Release
1.3's field adds about 0.30 mW (60.68 mW against the goal of 62.0 mW) and
raises the idle ratio from 4.71% to 7.65%, above the plan's estimates of
0.1 to 0.2 mW and 6.6% and inside the 15% limit (runs F5 and F6).

RTL is frozen at commit `6bc1d29`, and `rtl/` has not changed since: the
late change is a patch in `eco/`, the grade's changes patches in `fast/`
and the metal revision's patches in `metal/`, that make applies to copies. The outline derived from the frozen
synthesis at 54% utilisation near 1.6:1 is fixed in `flow/outline.tcl` and
stands in the specification's limits of both grades. The derivative's
outline is set by its area goal at 1.5:1 in `flow/compact_outline.tcl`:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 239.544 | 150.660 | 36,089.7 |
| Core | 237.384 | 148.500 | 35,251.5 |
| Derivative's die | 208.818 | 138.240 | 28,867.0 |
| Derivative's core | 206.658 | 136.080 | 28,122.0 |

The grade's RTL differs from the ECO's in three places, each with its
reason from run F1 (Insolation-AMO Specification, section 13.3), and in
its revision cells (section 14.1): each
way's data and check macros are enabled from that way's compare without
parity, so the parity tree and the way choice reach no macro enable; the
home-line registers and the branch gates open while an entry awaits its
home line; and the probe slot runs on the ungated clock. Every port keeps
its cycle behaviour: the twelve locked bench runs pass on the grade's RTL
and netlists, and the ports of the grade's RTL equal those of the ECO's in
the nine runs without upsets (`make fast-port-compare`). The ECO changed
no port, pin, pin position, outline or macro, and its changed instances
and nets are listed in [`eco/changes.txt`](eco/changes.txt). The chip
team's notes on placing and connecting the block, its views, the spare
field and what differs between the four databases are in
[`doc/integration.rst`](doc/integration.rst).

## Open points and known limits

- All macro figures, and so the grade's power against its goal, rest on
  the typical-only SRAM view and the fixed figure of the limits, and are
  estimates. The goal is met with 1.32 mW to spare (run F6).
- The spare field's clock costs about 0.30 mW in the workload and when
  idle, above the plan's estimate of 0.1 to 0.2 mW, and the idle ratio is
  7.65% against the planned 6.6% (limit 15%). Tied spare clocks would
  save it at the price of the chains and a frozen clock tree, and were
  not taken (runs F5, F6).
- Every spare flop is on the ungated `core_clk`, so a change that needs a
  flop on `apb_pclk` or behind a clock gate cannot be made in metal.
- The metal stage stops on a missed path instead of repairing it; run M1
  needed no repair. The project's equivalence check of the metal revision
  proves it only without the synthesis stages as hints (run M1).
- A slot in which a tag upset leaves a way with bad parity still matching
  reads that way's word and check macro once more than the exact lookup
  needs. The bench's upsets run shows 24,707 such slots (run F4). This
  costs power only, and the sustained workload has none.
- The covering proof works on one step per core cycle, with the clock
  gates turned into register enables by the prover's own transformation.
  A run with the real latch gates passed once but is not repeated in CI.
  The APB domain is not in the proof.
- The port comparison of the grade's RTL with the ECO's leaves out the
  three bench runs with upsets, because an upset posted by the bench lands
  in only one of the two copies. Errors stored in the way that a slot does
  not look up are tested outside the locked testbench by
  `make fast-other-way`, which also fails if such an upset lands while the
  other line is in use, and which neither coverage nor mutants count.
- Sign-off's `rtl` check rests some compare points on random cycles rather
  than a proof: 744 of 27,475 of the frozen netlist, 714 of 27,667 of the
  ECO's, 735 of 27,709 of the grade's and 734 of 27,715 of the metal
  revision's (run R5), and 755 of 27,714 of the compact derivative's (run
  K1). All of them are parity
  trees of the SEC-DED and tag-parity logic, which synthesis shapes
  differently from the RTL; three synthesis and layout variants did not
  remove them (run Q1). The
  project's equivalence check proves the five routed netlists equal to
  their RTL in full.
- Hold slack at the fast corner is +1.0 ps (frozen), +1.5 ps (ECO),
  +1.9 ps (grade) and +1.9 ps (metal revision) over the SDC's hold
  uncertainty of 8 ps (run R5), and +2.4 ps for the compact derivative
  (run K1), since the repair pads no endpoint beyond
  the measured difference between the flow and sign-off (run H1; the
  grade's routed margin is 4 ps, run F6).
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
  simulation runs at each grade's own period only.
- The pipeline model follows the RTL's merge order, but nothing proves
  that its schedule is the RTL's; directed tests compare them
  (Insolation-AMO Specification, section 12.3.6).
- Below each clock gate the tree is balanced in delay, not in buffer
  levels (runs L1 to L4).
- The SRAM macro has a typical-only view and no layout, so macro timing,
  power and IR drop are estimates, and the three SPEF views carry the same
  RC, because the kit's extraction rules hold one process corner.
- The GDS writer stamps the time into each library and structure header,
  so a rebuilt GDS equals an earlier one only apart from those stamps
  (`scripts/same_layout`).

- The compact derivative's floorplan was chosen from two band
  arrangements laid out (runs K1 and K2). Aspects above 1.5:1 were not
  tried, since they shorten the bands that bind, and no outline smaller
  than the goal was tried.
- The derivative's pin positions are its own, so a chip that uses it
  needs its pin map (Insolation-AMO Integration Notes, section 13.3).
- The floorplan check's bad case for the derivative stacks 6,000 cells at
  one point of the north band. The check counts area by band and does not
  judge overlaps, which the placement's own legality check does.

## Targets and results

Each figure below names the run that measured it. Runs are listed in
`runs/index.rst` with their records, and the recorded sign-off figures of
the configurations are kept in `runs/signoff.csv`. Timing through the SRAM
macros rests on their typical-only view, derated by 10%, so it is an
estimate, as are power and IR drop, which include the macros as their
activity plus the fixed figure of the limits (1.2 mW each at 850 MHz,
1.412 mW at 1.0 GHz).

| Target | Limit | Frozen (R5) | ECO (R5) | 1.0 GHz grade (R5) | Metal revision (R5) | Compact derivative (R6) |
|---|---|---|---|---|---|---|
| Setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 | +41.3 ps at 1.176 ns | +31.8 ps at 1.176 ns | +35.6 ps at 1.0 ns | +35.0 ps at 1.0 ns | +58.0 ps at 1.176 ns |
| Setup, shift, SS | slack >= 0 at 10 ns | +397.6 ps | +398.2 ps | +311.4 ps | +311.2 ps | +376.8 ps |
| Hold, func and shift, FF | slack >= 0 | +1.0 ps | +1.5 ps | +1.9 ps | +1.9 ps | +2.4 ps |
| Clock skew over all sinks, macros included | at most 80 ps | 21.3 ps at SS, 14.6 ps at FF (own check) | 21.1 ps at SS, 14.2 ps at FF (own check) | 32.1 ps at SS, 20.2 ps at FF (own check) | 32.5 ps at SS, 20.2 ps at FF (own check) | 22.8 ps at SS, 18.1 ps at FF (own check) |
| Port registers from the mean clock arrival | 5% of the period | 11.5 ps (of 58.8) | 11.8 ps (of 58.8) | 11.2 ps (of 50.0) | 11.2 ps (of 50.0) | 11.3 ps (of 58.8) |
| Clock-pin slew at TT | at most 60 ps | 30.2 ps | 31.0 ps | 30.6 ps | 30.6 ps | 29.7 ps |
| Static IR drop per rail | at most 3% | 0.62% | 0.62% | 0.71% | 0.71% | 0.83% |
| Power of the workload | at most 62.0 mW for the grade, no limit at 850 MHz | 51.46 mW | 51.50 mW | 60.68 mW, against 60.38 mW for release 1.2's grade (R4) | 60.68 mW | 52.10 mW, against 51.50 mW of the ECO database |
| Standard-cell idle power against the workload | at most 15% | 3.55% (own check) | 3.54% (own check) | 7.65% (own check) | 7.65% (own check) | 7.39% (own check) |
| SLVT share of cells | at most 32% | 0.3% (own check) | 0.3% (own check) | 0.65% (own check) | 0.65% (own check) | 0.29% (own check) |
| Update throughput | at most 2.0 cycles per update | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| Read-merge latency without contention | at most 8 cycles | 4 | 4 | 4 | 4 | 4 |
| Die area | 36,089 to 36,090 um2 (frozen outline); at most 28,872 um2 for the derivative | 36,090 | 36,090 | 36,090 | 36,090 | 28,867, 208.818 x 138.240 um |
| Ports, pins, pin order, outline as frozen | equal | n/a | equal | equal | equal | names, sides, layers and order as frozen, own outline |
| Utilisation, cells and macros over the core | 54% at the floorplan (frozen) | 57.2% routed | 57.3% routed | 53.98% at the floorplan, 57.7% routed | 57.7% routed | 67.48% at the floorplan (68 +- 1%), 72.1% routed |
| Router violations, DRC beyond stock, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Cells | at most 100,000, the specification's ceiling | 30,824 synthesized, 36,857 placed | 31,084 synthesized, 37,182 placed | 31,559 synthesized, 38,784 placed | the grade's 38,784 | 31,029 synthesized, 37,656 placed |
| Coverage, lines and branches | at least 90% | 99.3%, 99.2% | 99.3%, 99.2% | 99.3%, 99.2% | 99.3%, 99.2% | 99.3%, 99.2% |
| Mutants caught, all and control | 85% and 70% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Macros that a slot loads, enabled and clocked | every one, for every tag content | n/a | n/a | proved (`make fast-enable-cover`) | RTL of the slots unchanged | RTL of the slots unchanged |
| Spare field | every spare placed and in a chain (own check) | n/a | n/a | 35 groups, pass | 21 spares used | 31 groups, pass |
| ECO: cells added, removed, resized, moved | 510, 120, 20, 0 at most; 0, 0, 0, 0 for the metal revision | n/a | 409, 84, 0, 0 | n/a | 0, 0, 0, 0 | n/a |
| ECO: nets rerouted | at most 1,500 (ECO) | n/a | 1,095 | n/a | 46 | n/a |
| Base layers, placement and clock tree of the grade | equal | n/a | n/a | n/a | equal | n/a |
| Placed density by band, north, middle, south, channels | 65%, 65%, 40%, 25% (own check) | n/a | n/a | n/a | n/a | 51.9%, 54.8%, 27.0%, 10.2% |

Sign-off figures are those of run R5, and the derivative's of run R6.
Figures marked as own checks come from the runs that last measured them,
C4 for the 850 MHz databases, F6 and M1 for the grade and the metal
revision, whose final DEFs are the same, byte for byte, as those of runs
C5 and C6, and C6 for the derivative; C5 and C6 ran every own check again
and all passed.

The cell count per unit, against the plan, is in the Insolation-AMO
Specification, section 10.3. The block is one flat level with no hardened
partitions, so sign-off times it whole and the flat timing across a
hierarchy that a partitioned design needs does not apply.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the frozen block, one module per file |
| `tb/` | top-level testbench, reference model and the SRAM simulation model |
| `eco/` | the late change as RTL and testbench patches, its make rules and the list of changed instances |
| `fast/` | the 1.0 GHz grade's RTL patches and its make rules |
| `metal/` | the metal revision's RTL and testbench patches, its make rules and the list of its changes |
| `compact/` | the compact derivative's make rules |
| `doc/` | specification, interface, design review and integration notes, with the derivative's generated pin map |
| `model/` | message and pipeline models of the protocol (`make model`) |
| `constraints/` | SDC of the functional and scan-shift modes, for each grade |
| `flow/` | layout scripts, one per stage and one per ECO step, with their settings, the grade's and the derivative's settings, the frozen outline and the derivative's |
| `scripts/` | the project's own checks and small helpers of the build |
| `signoff/` | sign-off configurations of the five databases and the specification's locked limits |
| `runs/` | table of runs, their records and the recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/cases/` | inputs that the project's own checks must refuse |

## Tools

The project needs the sign-off command `signoff`, which judges the block,
and four tools for synthesis, placement and routing, simulation and
equivalence, named with their versions and the steps that each runs in
`tools/README.rst`. OpenROAD draws the pictures and computes the idle-power
ratio, KLayout merges the GDS, Verilator runs the testbench under sign-off,
SymbiYosys with Yosys proves the macro enables of the 1.0 GHz grade,
ImageMagick scales the README picture, and the protocol models need Rumur
(`apt-get install rumur`, which `make model` does when it is missing). The
ASAP7 platform of OpenROAD-flow-scripts is read where it is installed
(`$FLOW_HOME/platforms/asap7`), and none of its files is copied.

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs the sign-off checks of lock, design, testbench, coverage and
mutants for the frozen RTL and for the patched copies of the ECO, the
grade, the metal revision and the compact derivative, the revision's
bench against three bad copies, every
testbench run with four lanes and every run of both 850 MHz RTLs at a
1.0 ns core period, the port comparison of the grade's RTL with the ECO's,
the other-way test, the covering proof of the grade's macro enables, and
for the frozen design, the grade and the compact derivative the flow from
synthesis to detailed placement, the equivalence of the placed netlist
with its RTL, the early sign-off of the placed design and the floorplan
check, with the spare fields and the derivative's band densities, and a
check that the derivative's RTL and bench equal the metal revision's.
Each own check also runs on
its bad input. After the patched sources and the released floorplan, the
steps run in three lanes side by side, and it ends with a count of passed
and failed steps (about 9 minutes on 15 cores, run CI4).

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis and layout up to the scan-stitched detailed placement |
| `make final` | clock tree, routing, repair, final database, GDS and picture of the frozen design |
| `make eco` | the ECO on the frozen final database, into `build/eco/` |
| `make fast-place`, `make fast-final` | the 1.0 GHz grade to detailed placement, and to its final database and GDS, in `build/fast/` |
| `make metal` | the metal revision on the grade's final database, into `build/fast_metal/` |
| `make metal-changes` | writes `metal/changes.txt` from the grade's and the revision's final DEFs |
| `make metal-signoff` | the revision's sign-off run, own checks, skew, equivalence, change list, port comparison with the grade's RTL and views |
| `make compact-place`, `make compact-final` | the compact derivative to detailed placement, and to its final database and GDS, in `build/compact/` |
| `make compact-signoff` | the derivative's sign-off run, own checks, skew, floorplan checks, equivalence, views and pin map |
| `make compact-pin-map` | writes the derivative's full pin map, `doc/compact_pins.rst`, from its final DEF |
| `make views` | hand-off views of the five databases in `build/views/frozen/`, `build/views/eco/`, `build/views/fast/`, `build/views/metal/` and `build/views/compact/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make check-views` | holds each view to its database |
| `make eco-changes` | writes `eco/changes.txt` from the two final DEFs |
| `make bench-four-lanes` | every testbench run with `LANES = 4` |
| `make bench-fast-clock` | every testbench run of both RTLs at a 1.0 ns core period |
| `make bench-periods` | every testbench run of both RTLs at eight core periods from 1.0 to 1.25 ns (outside CI, about two minutes) |
| `make fast-port-compare` | the grade's RTL against the ECO's, port by port, in the bench runs without upsets |
| `make fast-enable-cover` | proof that each data and check macro that a slot loads was enabled and clocked, and its eight bad copies (`fast-enable-cover-bad`) |
| `make fast-power-split` | the grade's power by macro, gate group and unit, and the macro clock edges per slot kind against the ECO's RTL at 1.0 ns (outside CI) |
| `make fast-baseline` | the ECO's RTL at 1.0 ns to the clock tree, with the exact enable's paths timed (outside CI) |
| `make fast-signoff` | the grade's sign-off run, own checks, skew, floorplan, port comparison, equivalence and views |
| `make signoff` | the five databases, their sign-off runs, equivalence, views and every own check, each with its bad input (about 100 minutes) |
| `make model` | the message and pipeline models (outside CI, about seven minutes) |

`make signoff SIGNOFF_FLAGS=--record` also records the figures, and
`SIGNOFF_FLAGS=--release` holds the five runs to the release bars. `build/`
may be a link to a cache folder. Each stage is redone only when the
content of its inputs changes, so a fresh checkout rebuilds nothing that
the cache already holds.
