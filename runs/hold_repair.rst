.. ----------------------------------------------------------------------
.. hold_repair.rst  Hold repair rounds by endpoint class, run H1
.. ----------------------------------------------------------------------

==========================================
Run H1: hold repair rounds by endpoint class
==========================================

1  Purpose
==========

The routed layout of run W2 carried about 4,500 hold buffers in a block of
40,354 cells, added in three rounds: after the clock tree on placement
parasitics, on the global routes, and after routing on extracted
parasitics. This run finds where the repaired endpoints lie, whether a
later round repairs what an earlier one did, and sets each round's margin
from measured differences.

2  Method
=========

Before and after each ``repair_timing -hold`` call, the flow now writes
every fast-corner hold endpoint under 20 ps to ``hold_before.rpt`` and
``hold_after.rpt`` in the stage's folder, with its class: macro input,
port input (the path starts at an input port), scan shift (the endpoint is
a scan flop's SI pin) or register (every other endpoint, clock-gate
enables included). ``scripts/hold_rounds`` counts the endpoints under each
round's margin and the slack that each endpoint lost from one round to the
next. The flow of commit ``08e4383`` (the layout of W2) was run with these
reports, and then the flow of commit ``8c0af4c``.

3  Before
=========

The three rounds used a margin of 8 ps on top of the SDC's hold
uncertainty of 8 ps. The endpoints under that margin before each round
were the following.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Round
     - Macro inputs
     - Port inputs
     - Register
     - Scan shift
     - Total
     - Worst (ps)
     - Hold buffers
   * - clock tree
     - 156
     - 92
     - 0
     - 362
     - 610
     - -32.1
     - 1,398
   * - global route
     - 1
     - 30
     - 0
     - 42
     - 73
     - -0.7
     - 1,498
   * - routed
     - 0
     - 8
     - 0
     - 0
     - 8
     - +3.2
     - 1,529

Setup repair added another 14 and 67 hold buffers in the first two rounds,
4,506 in all. Only two endpoints under the margin of the second round had
been under it in the first, and none of the third round's eight, so the
rounds did not repair the same endpoints again. The buffers came from the
router's padding of endpoints that met the margin narrowly: the routed
round found 8 endpoints under 8 ps (all on ``north_home_line`` inputs) and
added 1,529 buffers, which raised the worst slack to 11.0 ps. Scan shift
paths, which run from one flop's output straight to the next flop's SI
pin, and the macro inputs, which need 50 ps of hold, took most of the
first round.

From the end of the clock-tree round to the start of the global-route
round, the median endpoint lost 0.4 ps, one in twenty lost 6.6 ps or more
and the worst lost 15.0 ps. From the global routes to the extracted routes
the median gained 0.2 ps, and one in twenty lost 1.9 ps or more.

Sign-off's fast-corner hold slack of W2, compared endpoint by endpoint with
the flow's extracted slack of the same layout (2,037 endpoints under
20 ps), was lower by 0.5 ps at the median, by 1.2 ps or more for one
endpoint in twenty, and by 2.4 ps at most.

4  Fix
=====

Each round now repairs only the endpoints under its margin
(``-hold_missed_only``), and the margins follow from the figures above:
8 ps on the placement, since one endpoint in twenty later lost 6.6 ps or
more, and 3 ps on the global and the extracted routes, since sign-off read
at most 2.4 ps less than the extracted slack. The routed round runs when
the extracted hold slack is under 3 ps. The SDC's hold uncertainty of 8 ps
is unchanged and is met at sign-off.

5  After
========

With the new margins the endpoints under each round's margin were the
following.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 12 12

   * - Round
     - Margin (ps)
     - Macro inputs
     - Port inputs
     - Register
     - Scan shift
     - Total
     - Worst (ps)
     - Hold buffers
   * - clock tree
     - 8
     - 156
     - 92
     - 0
     - 362
     - 610
     - -32.1
     - 661
   * - global route
     - 3
     - 13
     - 107
     - 0
     - 1
     - 121
     - -0.1
     - 107
   * - routed
     - 3
     - 2
     - 55
     - 0
     - 0
     - 57
     - -1.9
     - 47

Setup repair added 14 and 188 hold buffers in the first two rounds, 1,017
in all. No endpoint was repaired in two rounds. The sign-off figures of
the frozen layout before (run W2) and after (run W3, the whole sign-off of
commit ``8c0af4c``) are the following.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - W2
     - W3
   * - Hold buffers
     - 4,506
     - 1,017
   * - Standard-cell area (um2)
     - 6,248.9
     - 5,979.9
   * - Hold slack, FF (ps)
     - +11.1
     - +1.0
   * - Setup slack, SS (ps)
     - +70.1
     - +41.3
   * - Power of the workload, sign-off (mW)
     - 51.64
     - 51.46
   * - Standard cells under the workload, own check (mW)
     - 8.675
     - 8.497
   * - Standard cells idle, own check (mW)
     - 0.303
     - 0.302
   * - Idle power against the workload (%)
     - 3.49
     - 3.55

The worst hold endpoint at sign-off is now an input port path
(``south_req_operand[18]``) with 1.0 ps left over the 8 ps uncertainty.
Setup slack fell by 29 ps because the smaller first round changed the
placement of the clock-tree stage and every stage after it; the worst path
is a macro input, as before. W3 failed only the ``record`` check, whose
cell area, wire length and setup figures no longer matched those recorded
for W2; the clean-checkout run that follows records the new figures.

6  Not checked
==============

The comparison of sign-off with the flow covers the endpoints under 20 ps
of one layout. The flow times the functional constraints only. Sign-off
times both modes, and W3's worst hold path in the shift mode is the same
port input path, at +1.0 ps.
