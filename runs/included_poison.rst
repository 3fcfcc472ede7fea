.. ----------------------------------------------------------------------
.. included_poison.rst  Poison of included responses, runs P1, E2, C10
.. ----------------------------------------------------------------------

====================================================
Runs P1, E2 and C10: poison of an included response
====================================================

1  Cause
========

An included home line is built by the agent from the EVICT or PROBE_ACK
of the line that followed the READ_HOME, without the words that the
message carried poisoned. The preselect took the response's poison bit
only from the snapshot entry, whose bit was loaded once, at the read's
slot. A word forwarded clean into the snapshot from the slot ahead, or
upset in the macro after the snapshot, went home poisoned while the
snapshot's bit was 0. The response then returned the home word, without
the updates that the block had accepted before the read and without its
poison bit. The ECO database, the grade, the metal revision and both
derivatives share this RTL.

2  Fix
======

The race controller keeps, for each snapshot entry, the read's line, a
watch flag from the entry's READ_HOME to its home line, and the poison
bits of every EVICT or PROBE_ACK of that line sampled on the north port in
that time (Insolation-AMO Specification, section 11.2). With
``north_home_included`` high the preselect ORs them into its bit, and with
it low the rule is unchanged. The change adds 102 flops and no clock
gate. The reference model's agent collects the same bits for each pending
read and expects them on an included response.

3  Run P1: the poisoned-word run
================================

P1 is the run ``test=poison`` (seed 12) of the ECO sources, with the new
directed cases, on the previous RTL and on the mended one. On the previous
RTL every one of the twelve cases through PROBE_ACK, EVICT on a conflict
miss and EVICT on an operator change, both snapshot entries and both
origins of the clean snapshot word, failed on the response's poison bit
alone (24 mismatches), for example::

    BENCH FAIL cycle 3795 (4463214): word 1 of line 04000100150 forwarded clean in snapshot 0, sent home poisoned by PROBE_ACK: south_rsp_poison 00, the interface gives 02
    BENCH FAIL cycle 4214 (4955958): response to the read of line 04000100152 (tag 14, included 1): south_rsp_poison 00, expected 80

On the mended RTL the run passes, and all twelve runs of each of the ECO
sources, the grade's, the metal revision's and the half derivative's
sources pass. The run now takes 8,883 cycles at 1.176 ns and 9,782 at
1.0 ns, past the default watchdog of 9,000 cycles, so it sets its own of
20,000.

Sign-off's mutant check of the ECO RTL drew one survivor among the new
logic: ``north_msg_valid`` inverted in the READ_HOME term of entry 1's
watch. That mutant opens the watch one cycle late, so it misses only a
data message sent in the cycle right after the READ_HOME. Four cases were
added in which the credits are spent first, so that the READ_HOME and the
PROBE_ACK or EVICT wait in the FIFO and leave in consecutive cycles. The
mutant, applied by hand, then fails the run. Eight more mutants of the new
logic were applied by hand. Three failed the run from the start (EVICT not
counted, line loaded for the other entry, poison not cleared at the
READ_HOME). Three survived and got
cases of their own: any line counted (another line sent poisoned while the
read waits), bits not masked by ``north_home_included`` (a read that missed
and an agent that answers in order), and the last message's bits kept in
place of their OR (the line sent poisoned and then clean). Two survive:
the watch not closed by the home line, and the watch not checked before a
data message is counted. Both differ from the design only for a message
sampled between a home line and its preselect, which comes one cycle after
the home line unless the other entry's merge holds the preselect. No case
sends a message in that window.

4  Run E2: the ECO again
========================

E2 is ``make eco`` with the mended patch on the frozen database, whose
final DEF is the released one (MD5 ``bdb2ffc7``). It took five attempts,
each a fix of the one before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Attempt
     - Outcome
   * - scan netlist
     - stopped: ``new flop u_race.g_sent[0].line[0]$_SDFFE_PP0P_ has no
       scan flop in its module u_race.g_sent[0]``. A new generate block has
       no frozen flop, so its flops now look in the scope around it.
   * - as synthesised
     - sign-off failed ``clocks``: port-register skew 86.3 ps at SS (limit
       58.8 ps), ``u_race.g_sent[1].poison[0]`` at 182.9 ps against a mean
       of 269.2 ps, 8 of 2,445 port registers over. The netlist change had
       hung 23 new flops on the control clock's trunk and 74 on leaves that
       feed clock gates.
   * - trunk flops on the nearest leaf
     - port-register skew 60.4 ps, 12 registers over, and 1,804 rerouted
       nets against the goal of 1,500.
   * - every new flop on a register leaf, up to 40 pins a leaf
     - skew passed, clock slew at TT 91.7 ps (limit 60 ps) on 160 pins.
   * - twins of the register leaf buffers, up to 24 flops a twin
     - ``clocks`` 16 of 16. Five twin buffers clock 97 flops.

The goals of the ECO were set for the first change, with 204 synthesised
cells. The mended change brings 755 (166 flops and 589 gates), so the goal
on added cells is now 1,130 and that on rerouted nets 2,500, by the same
rule as before (Insolation-AMO Specification, section 11.10).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Frozen (W3)
     - ECO (E1)
     - ECO (E2)
   * - Placed cells, fill and taps aside
     - 36,857
     - 37,182
     - 37,654
   * - Scan flops
     - 8,267
     - 8,331
     - 8,433
   * - Standard-cell area (um2)
     - 5,979.9
     - 6,028.5
     - 6,099.9
   * - Cells added and removed (``eco/changes.txt``)
     - n/a
     - 409 and 84
     - 875 and 78
   * - Rerouted nets, sign-off's count
     - n/a
     - 1,095
     - 1,780

5  Spare cells
==============

The grade, the metal revision and the compact derivative are laid out
from scratch with the mended RTL. The first layouts passed sign-off, but
the project's floorplan check failed on the spare grid:
``spare_00_flop_0 stands 6.9 um from its grid point`` in the grade and
``spare_10_flop_0 stands 6.6 um`` in the compact derivative, against 6 um.
The compact derivative's flop moved in ``improve_placement``, the grade's
in the tree stage's repair, which moves cells off the sagging rails. The
spare cells are now held firm from the detail placement on, and every
spare stands within 2.5 um of its grid point. The frozen design has no
spare cells, and its final DEF is unchanged.

The metal revision's bad copy inverted ``spare_16_nand2_0`` only in its
LVT flavour. The rebuilt grade's repair had swapped that cell to RVT, so
the copy came out equal to the netlist and the target stopped. The copy
now keeps the cell's flavour.

6  Run C10
==========

C10 is ``make signoff SIGNOFF_FLAGS=--record`` of commit ``5c55f7b`` in a
fresh clone beside the locked files, with an empty ``build/`` folder. It
passed 70 of 70 steps in 157 minutes, with the release runs of R8 beside it
for part of the time, and recorded the figures in ``runs/signoff.csv``.
The frozen database's final DEF is the released one (MD5 ``bdb2ffc7``).
The figures of the six databases are given below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - Frozen
     - ECO
     - Grade
     - Metal
     - Compact
     - Half
   * - Setup slack, func, SS (ps)
     - +41.3
     - +40.2
     - +46.2
     - +46.2
     - +30.0
     - +54.2
   * - Hold slack, FF (ps)
     - +1.0
     - +0.6
     - +1.9
     - +1.9
     - +0.8
     - +3.0
   * - Workload power (mW)
     - 51.46
     - 51.66
     - 61.11
     - 61.12
     - 52.15
     - 55.23
   * - Synthesised cells
     - 30,824
     - 31,417
     - 31,866
     - 31,827
     - 31,428
     - 30,990
   * - Clock skew over all sinks, SS (ps, own check)
     - 21.3
     - 40.1
     - 22.4
     - 22.4
     - 20.7
     - 24.6
   * - Idle against workload power (%, own check)
     - 3.55
     - 3.47
     - 7.89
     - 7.89
     - 7.37
     - 6.53

Against release 1.5.1 (run C9), the ECO lost 0.9 ps of hold and gained
8.4 ps of setup, and the grade's power rose from 60.68 to 61.11 mW, 0.89 mW
under its goal. The ECO's skew over all sinks rose from 21.1 to 40.1 ps,
because the twin buffers clock their flops last, at 295.2 ps.

Run R8 is ``signoff run --release`` of each level on C10's build. The
frozen database, the ECO, the grade and the metal revision gave SIGNOFF
PASS, the first two while C10 ran, and the compact and half derivatives
gave SIGNOFF PASS after it.

7  Not checked
==============

No case sends a data message between a home line and its preselect
(section 3). The rule does not reach a word that the block sent poisoned
before the read's READ_HOME, which the home line returns without its bit
(Insolation-AMO Interface, section 8.1).
