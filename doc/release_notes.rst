.. ----------------------------------------------------------------------
.. release_notes.rst  Releases and known limits of Insolation-AMO
.. ----------------------------------------------------------------------

================================
Insolation-AMO Release Notes
================================

------------
1  Releases
------------

Each release was rebuilt from a clean checkout by ``make signoff`` with
the figures recorded, and then held to the release bars by
``signoff run --release`` with the lock compared. Every earlier release
stays buildable from its commit. The releases are listed below.

=======  ==========  ============  ==========================================================
Release  Runs        Commit        Content
=======  ==========  ============  ==========================================================
1.0      C1, R1      ``32e9841``   the frozen database at 850 MHz and the ECO database that
                                   poisons uncorrectable words
1.0.1    C2, R2      ``be8eb82``   the same databases with the testbench of runs B1 to B3
1.1      C3, R3      ``6c55e02``   the 1.0 GHz grade ``amo_fast`` beside the two
1.2      C4, R4      ``6c2bc59``   the grade revised for power: only the macros that a slot
                                   loads are clocked, each way enabled from its own compare
1.3      C5, R5      ``6a92caf``   the grade's spare field and revision cells, and the
                                   metal-only revision ``amo_fast_metal``
1.4      C6, R6      ``0d76d5e``   the compact derivative ``amo_compact`` at 80% of the area
1.5      C7, R7      ``31536d3``   the half derivative ``amo_half``, 128 sets in half-depth
                                   macros at 56.9% of the area
1.5.1    C9          ``4988bae``   the same six databases, with the metal revision's
                                   equivalence proof bounded by counted steps, so that it
                                   decides the same way whatever the load
1.5.2    C10, R8     ``5c55f7b``   the poison of an included response mended in the five
                                   databases that drive it, by a new ECO and new layouts
=======  ==========  ============  ==========================================================

1.1  Frozen RTL and the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

RTL is frozen at commit ``6bc1d29``, and ``rtl/`` has not changed since.
The late change is a patch in ``eco/``, the grade's changes patches in
``fast/``, the metal revision's patches in ``metal/`` and the half
derivative's patches in ``half/``, which make applies to copies. The
outline derived from the frozen synthesis at 54% utilisation near 1.6:1
is fixed in ``flow/outline.tcl`` and stands in the specification's limits
of both grades. The ECO changed no port, pin, pin position, outline or
macro, and its changed instances and nets are listed in
``eco/changes.txt``. Taken again in release 1.5.2 (run E2), it added 875
cells, removed 78, resized and moved none, and rerouted 1,780 nets,
against goals of 1,130, 120, 20, 0 and 2,500.

1.2  1.0 GHz grade and its metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's RTL differs from the ECO's in three places, each with its
reason from run F1 (Insolation-AMO Specification, section 13.3), and in
its revision cells (section 14.1). Each way's data and check macros are
enabled from that way's compare without parity, so the parity tree and
the way choice reach no macro enable. The home-line registers and the
branch gates open while an entry awaits its home line, and the probe slot
runs on the ungated clock. Every port keeps its cycle behaviour: the
twelve locked bench runs pass on the grade's RTL and netlists, and the
ports of the grade's RTL equal those of the ECO's in the nine runs without
upsets (``make fast-port-compare``).

Release 1.2 revised the grade for power. It clocks only the macros that a
slot loads and enables each way's macros from that way's own tag compare
without the parity check. A formal proof, ``make fast-enable-cover``,
shows for every content of the tag macros that each macro whose output a
slot loads was enabled and clocked. Release 1.3's field adds about
0.30 mW (60.68 mW against the goal of 62.0 mW) and raises the idle ratio
from 4.71% to 7.65%, above the plan's estimates of 0.1 to 0.2 mW and 6.6%
and inside the 15% limit (runs F5 and F6).

The metal revision is the grade's final database with ``ERR_STICKY`` bit
4 (dropped operand) and revision 0x02 built from 21 spare cells, two tie
swaps and new metal only: no cell is added, removed, resized or moved,
and only the 48 changed nets have other wires (``metal/changes.txt``).
Run R5 counts 46 nets rerouted against the grade.

1.3  Derivatives
~~~~~~~~~~~~~~~~

The compact derivative has the metal revision's RTL as ordinary logic at
850 MHz in a die of 208.818 x 138.240 um (28,867 um2, 80.0% of the
released 36,089.7 um2), with its own floorplan, pin map, grid, clock tree
and 31 spare groups (Insolation-AMO Specification, section 15). Its
floorplan comes from runs K1 and K2.

The half derivative has the same function with 128 sets in twenty
half-depth macros, at 850 MHz in a die of 208.818 x 98.280 um (20,522.6
um2, 56.9% of the released die), with its own floorplan, pin map, grid,
clock tree and 31 spare groups (section 16). Its floorplan comes from runs
N1 to N3. With 256 sets its patched RTL is proved equal to the metal
revision's.

1.4  Release 1.5.1
~~~~~~~~~~~~~~~~~~

Release 1.5 rebuilt from a clean checkout on another 15-core machine (run
C8, 231 minutes) gave SIGNOFF PASS for all six databases and the final
DEFs of run C7, but the project's equivalence check of the metal revision
ended undecided after 120 s, so 68 of 69 steps passed. Six reruns on the
same build passed. The proof runs without hints, and its register search
worked in shares of wall time, so the relation that it found depended on
the load. Jobs without hints are now bounded by counted steps, which gave
one search path in every run, idle or loaded, and the proof passed in
every recorded run since (run Q2). Hinted proofs keep the wall-time
search, since the step bound drops the part that follows the hints, and
each of them passed five of five runs under load. No database changed.
Run C9 rebuilt all six from a clean checkout of commit ``4988bae`` and
passed 70 of 70 steps. Unlike the earlier releases, 1.5.1 was not held
to the release bars by ``signoff run --release``, which was not run for
lack of time.

1.5  Release 1.5.2
~~~~~~~~~~~~~~~~~~

A word forwarded clean into a read's snapshot, or upset in the macro after
it, could go home poisoned in an EVICT or PROBE_ACK while the read waited.
The agent then left that word out of an included home line, and the
response returned it without its poison bit. The race controller now
keeps each waiting read's line and the poison of the data messages of that
line sent after its READ_HOME, and an included response carries them
(Insolation-AMO Specification, sections 11.2 and 11.4). The poisoned-word
run has 20 new directed cases, and the previous RTL fails twelve of them
(run P1). The frozen database is unchanged, byte for byte. The ECO was
taken again on it (run E2), with the new flops on twins of the control
clock's register leaf buffers. The grade, the metal revision and both
derivatives were laid out again from their RTL, with the spare cells held
in place after the detail placement. No script or patch of the ECO or the
metal revision fell out of use. Run C10 rebuilt all six from a clean
checkout of commit ``5c55f7b`` and passed 70 of 70 steps, and run R8 held all six to the release bars with
the lock compared.

---------------
2  Known limits
---------------

The limits below are known and open. None fails a limit of the
specification.

Estimates and margins
  - All macro figures, and so the grade's power against its goal and every
    IR figure, rest on the typical-only SRAM view and the fixed figure of
    the limits, and are estimates. The grade's goal is met with 0.89 mW to
    spare (run C10). The SRAM macros have no layout, and the three SPEF
    views carry the same RC, because the kit's extraction rules hold one
    process corner.
  - Hold slack at the fast corner is +1.0 ps (frozen), +0.6 ps (ECO),
    +1.9 ps (grade), +1.9 ps (metal revision), +0.8 ps (compact
    derivative) and +3.0 ps (half derivative, run C10) over the SDC's hold
    uncertainty of 8 ps, since the repair pads no endpoint beyond the
    measured difference between the flow and sign-off (run H1; the
    grade's routed margin is 4 ps, run F6). The block is timed alone, and
    flat timing at a top was not run.
  - Below each clock gate the tree is balanced in delay, not in buffer
    levels (runs L1 to L4).

Proofs and tests
  - Sign-off's ``rtl`` check rests some compare points on random cycles
    rather than a proof: 744 of 27,475 of the frozen netlist, 714 of
    27,667 of the ECO's, 735 of 27,709 of the grade's and 734 of 27,715 of
    the metal revision's (run R5), 755 of 27,714 of the compact
    derivative's (run K1), and 599 of 8,270 register next states and 130
    of 1,480 macro inputs of the half derivative's (run N1). All of them
    are parity trees of the SEC-DED and tag-parity logic, which synthesis
    shapes differently from the RTL. Three synthesis and layout variants
    did not remove them (run Q1). The project's equivalence check proves
    the six routed netlists equal to their RTL in full.
  - The covering proof works on one step per core cycle, with the clock
    gates turned into register enables by the prover's own
    transformation. A run with the real latch gates passed once but is
    not repeated in CI. The APB domain is not in the proof.
  - The port comparison of the grade's RTL with the ECO's leaves out the
    three bench runs with upsets, because an upset posted by the bench
    lands in only one of the two copies. Errors stored in the way that a
    slot does not look up are tested outside the locked testbench by
    ``make fast-other-way``, which also fails if such an upset lands while
    the other line is in use, and which neither coverage nor mutants
    count.
  - The project's equivalence check of the metal revision proves it only
    without the synthesis stages as hints (run M1). Its search is bounded
    by counted steps and takes one path, but the hinted proofs of the
    other netlists still search in shares of wall time, and their paths
    vary from run to run. None of their recorded runs was undecided
    (run Q2).
  - The metal revision's proof does not pass a copy of its netlist with
    one gate of the change inverted, but it ends undecided rather than
    with a difference, because the job names no reset and each path of
    the change reaches a port only through an APB read (run Q2). Naming
    the reset would let off the design's behaviour before reset.
  - The testbench leaves two cases that the interface leaves free
    unexercised: a reset released at the same instant as a clock edge,
    and a counter cleared in a cycle in which it counts (run B3).
    Gate-level simulation runs at each database's own period only.
  - The pipeline model follows the RTL's merge order, but nothing proves
    that its schedule is the RTL's. Directed tests compare them
    (Insolation-AMO Specification, section 12.3.6).
  - Four lanes (``LANES = 4``) pass every testbench run of the frozen RTL
    in CI (``make bench-four-lanes``), and the ECO's twelve runs passed
    with four lanes once outside CI, but four lanes were not laid out or
    signed off.
  - The half derivative's width lint covers the RTL and not the bench,
    whose locked files have width warnings of their own. Only its new
    directed cases set ``addr[47]``, and its random pools vary ``addr[13]``
    but not ``addr[47]``. Its bad copies of the bench run only the
    directed run.

Function
  - The home line has no poison input. The coherence agent must keep a
    poisoned word out of its home copy. Only an included response to a
    read whose READ_HOME the poisoned message followed marks the word
    again, and any other home line returns it without its poison bit, so
    its poison must reach the slice by another path (Insolation-AMO
    Interface, sections 5 and 8.1).
  - No test sends a data message between a home line and its preselect.
    Two hand-made mutants of the watch survive for that reason (run P1).
  - The ECO's 102 flops of the race controller all shift in chain 6,
    1,131 flops long against 1,022 to 1,045 for the others, which
    lengthens the ECO database's shift to 11.31 us (run C10).
  - In the register block, the acknowledge, the core-side read data and
    the held command fields take no reset, so that an access is answered
    with ``apb_pslverr`` exactly when it had no effect. This rule needs the
    core to stay inactive for about 20 core cycles after its reset, which
    the tag initialisation of 256 cycles, or 128 in the half derivative,
    gives.
  - A slot in which a tag upset leaves a way with bad parity still
    matching reads that way's word and check macro once more than the
    exact lookup needs. The bench's upsets run shows 24,707 such slots
    (run F4). This costs power only, and the sustained workload has none.
  - With half the sets, the same update stream evicts more lines: 1,310
    against 924 in the bench's workload run, which raises the half
    derivative's workload power to 54.79 mW against the compact
    derivative's 52.10 mW (run N1).

Spare field and metal changes
  - The spare field's clock costs about 0.30 mW in the workload and when
    idle, above the plan's estimate of 0.1 to 0.2 mW, and the grade's idle
    ratio is 7.65% against the planned 6.6% (limit 15%). Tied spare clocks
    would save it at the price of the chains and a frozen clock tree, and
    were not taken (runs F5, F6).
  - Every spare flop is on the ungated ``core_clk``, so a change that
    needs a flop on ``apb_pclk`` or behind a clock gate cannot be made in
    metal.
  - The metal stage stops on a missed path instead of repairing it. Run M1
    needed no repair.

Floorplans of the derivatives
  - The compact derivative's floorplan was chosen from two band
    arrangements (runs K1 and K2). Aspects above 1.5:1 and outlines
    smaller than the goal were not tried.
  - The half derivative's outline is 2.125:1, not near 1.6:1 as
    requirement 6 asks, because half-depth macros halve the rows' height
    but not their width (Insolation-AMO Specification, section 16.3). Only
    the compact derivative's core width was laid out, and three heights
    (runs N1 to N3).
  - The derivatives' pin positions are their own, so a chip that uses one
    needs its pin map (Insolation-AMO Integration Notes, sections 13.3 and
    14.3).
  - The floorplan check's bad case for each derivative stacks 6,000 cells
    at one point of the north band. The check counts area by band and does
    not judge overlaps, which the placement's own legality check does.

Build
  - The GDS writer stamps the time into each library and structure header,
    so a rebuilt GDS equals an earlier one only apart from those stamps
    (``scripts/same_layout``).
