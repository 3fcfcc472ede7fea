.. ----------------------------------------------------------------------
.. equivalence.rst  Compare points left to random cycles, run Q1
.. ----------------------------------------------------------------------

===================================================
Run Q1: compare points that sign-off does not prove
===================================================

1  Finding
==========

Sign-off's ``rtl`` check compares the final netlist with the RTL register
by register. In run W2 it passed, but rested 742 of its 27,475 compare
points on 64 random runs of 20,000 cycles instead of a proof
(``points.txt`` in the check's folder), and 744 in run W3. The ECO's
netlist (run E1) leaves 714 of 27,667. Every one of them is the output of
a parity tree. Those of W2 are the following.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Compare points
     - Count
     - Logic in front
   * - ``corrected_word`` of the eight word columns
     - 512
     - SEC-DED syndrome and correction of the word read
   * - ``single_error`` and ``double_error`` of the columns
     - 16
     - the same syndromes
   * - ``write_check`` of the columns
     - 62
     - SEC-DED check bits of the word written
   * - ``wd_in`` of the two check macros
     - 114
     - the same check bits
   * - ``ce_in`` and ``wd_in`` of the two tag macros
     - 17
     - tag parity
   * - ``b_match`` and ``b_message_line`` of the race controller
     - 12
     - tag parity of the way read
   * - error counters
     - 3
     - single, double and tag-parity flags
   * - enables of six macro clock gates
     - 6
     - the same flags

2  Cause
========

Each point depends on an exclusive-or of 30 or more macro output bits.
The RTL reduces them in the order of the SEC-DED matrix, while synthesis
shares terms across the eight syndrome rows, takes three-input terms into
full-adder cells and merges the way select into them. The check's SAT
step gives each point 3,000 conflicts, which does not decide the
equivalence of two parity trees of different shape, so such points fall
back to random cycles.

3  What was tried
=================

A copy of the decoder was synthesised alone and compared with the RTL by
the same ABC commands that the check runs. All 66 outputs stayed
undecided. With the synthesis option that leaves out the rewrites that are
hardest to prove, 4 stayed undecided, and with the full-adder,
half-adder and majority cells also kept out of synthesis, none did. On
the whole block, each variant was laid out and given to the ``rtl`` check
alone, with the results below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Variant
     - Cells
     - Points left
   * - frozen synthesis (W2)
     - 30,824
     - 742
   * - provable rewrites only
     - 31,066
     - 724
   * - the same, and no rebuilt logic in the layout
     - 31,066
     - 724
   * - provable rewrites, no adder or majority cells
     - 31,956
     - 712

None of them reaches a full proof, because in the block the syndromes are
computed behind the way select from the macros, so the trees that reach
the registers are merged with it in any synthesis. The frozen synthesis is
kept as it was: the variants add up to 1,132 cells and prove 30 more
points at most.

4  What proves the points
=========================

The equivalence checker of the project proves the scan-stitched placed
netlist equal to the RTL in CI (``make equivalence``), and the routed
netlist of each database in ``make signoff`` (``make equivalence-final``
and ``make eco-equivalence``), with the synthesis stages as hints. It
passes only with a full proof, so these points are proved there, for the
frozen and the ECO netlist. Sign-off's ``rtl`` check itself stays as
it is, with its note.

The same parity trees are why a first trial of the ECO flow, whose
synthesis did not yet build its operators like the frozen run, rebuilt
eight nets of one column's decoder that the netlist change could not
prove equal (run E1).
