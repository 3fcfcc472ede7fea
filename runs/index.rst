.. ----------------------------------------------------------------------
.. index.rst  Table of implementation runs of the amo block
.. ----------------------------------------------------------------------

===================
Implementation runs
===================

1  Runs
=======

Every run that decided something is listed below, in order. Slack is at the
slow corner (SS, 0.63 V, 100 C) in the functional mode, with 5% OCV and the
setup uncertainty of 35 ps. Before the clock tree the clocks are ideal, so
hold figures before that stage are for information only. Area is standard
cells plus macros as the placer reports it. Each run has a short record,
named in the last column. Power is that of the sustained workload at the
typical corner, from sign-off unless the record says otherwise. Runs F1 to
F6 are of the 1.0 GHz grade and are timed against its 1.0 ns period, and
run M1 is its metal revision. Runs C3, R3, C4 and R4 give the frozen, ECO
and grade databases in that order, and runs C5 and R5 those and the metal
revision, each at its own period. Runs K1 and K2 are of the compact
derivative at 1.176 ns, and runs C6 and R6 give the five databases.
Runs N1 to N3 are of the half derivative at 1.176 ns, and runs C7 and R7
give the six databases. Run C8 is release 1.5 rebuilt on another
machine, run Q2 the repeated equivalence proofs, and run C9 release
1.5.1; C8 and C9 left the recorded figures unchanged. Run P1 is the
poisoned-word run on the RTL before and after the mended included
response, run E2 the ECO taken again, and runs C10 and R8 release 1.5.2.
In rows E2 and C10 the area is sign-off's standard-cell area plus the
twenty macros. Runs CI1 to CI6 are continuous-integration runs
from a fresh clone, before and after each derivative joined them, and give
the time of the whole run as their stage.

.. list-table::
   :header-rows: 1
   :widths: 7 15 9 9 9 10 9 8 11 13

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Power (mW)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - synthesis
     - 0 (estimate)
     - 0
     - n/a
     - not run
     - n/a
     - n/a
     - 18,823
     - First synthesis
   * - P1
     - detailed placement
     - +31.7
     - 0
     - -7.2 (ideal)
     - not run
     - not run
     - not run
     - 19,799
     - First placement
   * - L1
     - routed, hand-off views
     - +55.8
     - 0
     - +9.5
     - not recorded
     - 0
     - 0
     - 20,312
     - Clock tree, routing and the first layout checks
   * - L2
     - routed, hand-off views
     - +66.3
     - 0
     - +9.5
     - not recorded
     - 0
     - 0
     - 20,321
     - Clock tree, routing and the first layout checks
   * - L3
     - routed, hand-off views
     - +70.2
     - 0
     - +2.6
     - not recorded
     - 0
     - 0
     - 20,311
     - Clock tree, routing and the first layout checks
   * - L4
     - routed, hand-off views
     - +70.1
     - 0
     - +11.1
     - not recorded
     - 0
     - 0
     - 20,432
     - Clock tree, routing and the first layout checks
   * - W1
     - whole sign-off (FAIL: configuration)
     - +70.1
     - 0
     - +11.1
     - not recorded
     - 0
     - 0
     - 20,293
     - First whole sign-off
   * - W2
     - whole sign-off (PASS)
     - +70.1
     - 0
     - +11.1
     - not recorded
     - 0
     - 0
     - 20,293
     - First whole sign-off
   * - H1
     - routed, hold rounds by class
     - +19.0 (flow)
     - 0
     - +3.0 (flow)
     - not recorded
     - 0
     - 0
     - 20,208
     - Hold repair rounds by endpoint class
   * - Q1
     - ``rtl`` check alone, four synthesis variants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Compare points that sign-off does not prove
   * - W3
     - whole sign-off (FAIL: record)
     - +41.3
     - 0
     - +1.0
     - not recorded
     - 0
     - 0
     - 20,025
     - Hold repair rounds by endpoint class
   * - E1
     - ECO, whole sign-off (FAIL: record)
     - +31.8
     - 0
     - +1.5
     - not recorded
     - 0
     - 0
     - 20,073
     - The poisoned-word ECO
   * - C1
     - clean checkout, both databases (PASS, PASS)
     - +41.3, +31.8
     - 0
     - +1.0, +1.5
     - 51.46, 51.50
     - 0
     - 0
     - 20,025, 20,073
     - Clean-checkout sign-off and release
   * - R1
     - release runs, both databases (PASS, PASS)
     - +41.3, +31.8
     - 0
     - +1.0, +1.5
     - 51.46, 51.50
     - 0
     - 0
     - 20,025, 20,073
     - Clean-checkout sign-off and release
   * - B1
     - testbench at 1.0 ns, both RTLs (FAIL, then PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Testbench at other core periods and gaps
   * - B2
     - testbench at nine periods, both RTLs (PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Testbench at other core periods and gaps
   * - B3
     - function checks and gate-level runs with the new runs (PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Testbench at other core periods and gaps
   * - C2
     - clean checkout, both databases (PASS, PASS)
     - +41.3, +31.8
     - 0
     - +1.0, +1.5
     - 51.46, 51.50
     - 0
     - 0
     - 20,025, 20,073
     - Clean-checkout sign-off and release
   * - R2
     - release runs, both databases (PASS, PASS)
     - +41.3, +31.8
     - 0
     - +1.0, +1.5
     - 51.46, 51.50
     - 0
     - 0
     - 20,025, 20,073
     - Clean-checkout sign-off and release
   * - F1
     - grade, clock tree (route refused, setup short)
     - -77.7
     - -1,154.6
     - n/a
     - not run
     - not run
     - not run
     - 20,205
     - First synthesis and placement at 1.0 ns
   * - F2
     - grade, routed and repaired; whole sign-off (FAIL: record only)
     - +43.5 (flow), +52.6 (sign-off)
     - 0
     - +3.1 (flow), +0.9 (sign-off)
     - 68.21
     - 0
     - 0
     - 20,272
     - The grade's RTL changes, to routing
   * - C3
     - clean checkout, three databases (PASS, PASS, PASS)
     - +41.3, +31.8, +52.6
     - 0
     - +1.0, +1.5, +0.9
     - 51.46, 51.50, 68.21
     - 0
     - 0
     - 20,025, 20,073, 20,272
     - Clean-checkout sign-off and release 1.1
   * - R3
     - release runs, three databases (PASS, PASS, PASS)
     - +41.3, +31.8, +52.6
     - 0
     - +1.0, +1.5, +0.9
     - 51.46, 51.50, 68.21
     - 0
     - 0
     - 20,025, 20,073, 20,272
     - Clean-checkout sign-off and release 1.1
   * - F3
     - ECO's RTL at 1.0 ns to the clock tree; power split of the grade
     - -77.7 (-13.4 at ``ce_in``)
     - -1,154.6
     - n/a
     - 68.21 (grade), 60.24 (ECO's RTL at 1.0 GHz)
     - not run
     - not run
     - 20,205
     - Power of the grade and the exact enable path
   * - F4
     - grade with exact reads, routed and repaired; whole sign-off (FAIL: pending row and record only)
     - +42.2 (flow), +46.3 (sign-off)
     - 0
     - +3.0 (flow), +1.5 (sign-off)
     - 60.38
     - 0
     - 0
     - 20,259
     - Exact macro reads in the 1.0 GHz grade
   * - C4
     - clean checkout, three databases (PASS, PASS, PASS)
     - +41.3, +31.8, +46.3
     - 0
     - +1.0, +1.5, +1.5
     - 51.46, 51.50, 60.38
     - 0
     - 0
     - 20,025, 20,073, 20,259
     - Clean-checkout sign-off and release 1.2
   * - R4
     - release runs, three databases (PASS, PASS, PASS)
     - +41.3, +31.8, +46.3
     - 0
     - +1.0, +1.5, +1.5
     - 51.46, 51.50, 60.38
     - 0
     - 0
     - 20,025, 20,073, 20,259
     - Clean-checkout sign-off and release 1.2
   * - F5
     - grade with the spare field and revision cells, routed; whole sign-off (FAIL: hold by 0.05 ps)
     - +29.6 (flow), +35.6 (sign-off)
     - 0
     - +2.9 (flow), -0.05 (sign-off)
     - 60.67
     - 0
     - 0
     - 20,343
     - The 1.0 GHz grade with the spare-cell field
   * - F6
     - grade with 4 ps routed hold margin; whole sign-off (PASS)
     - +29.6 (flow), +35.6 (sign-off)
     - 0
     - +4.0 (flow), +1.9 (sign-off)
     - 60.68
     - 0
     - 0
     - 20,350
     - Closure of the grade with the spare field
   * - M1
     - metal revision on F6, routed; whole sign-off (PASS with --record)
     - +28.9 (flow), +35.0 (sign-off)
     - 0
     - +3.8 (flow), +1.9 (sign-off)
     - 60.68
     - 0
     - 0
     - 20,350
     - The metal-only revision on F6
   * - C5
     - clean checkout, four databases (PASS, PASS, PASS, PASS)
     - +41.3, +31.8, +35.6, +35.0
     - 0
     - +1.0, +1.5, +1.9, +1.9
     - 51.46, 51.50, 60.68, 60.68
     - 0
     - 0
     - 20,025, 20,073, 20,350, 20,350
     - Clean-checkout sign-off and release 1.3
   * - R5
     - release runs, four databases (PASS, PASS, PASS, PASS)
     - +41.3, +31.8, +35.6, +35.0
     - 0
     - +1.0, +1.5, +1.9, +1.9
     - 51.46, 51.50, 60.68, 60.68
     - 0
     - 0
     - 20,025, 20,073, 20,350, 20,350
     - Clean-checkout sign-off and release 1.3
   * - K1
     - routed, sign-off without ``--record`` (all but record pass)
     - +58.0
     - 0
     - +2.4
     - 52.10
     - 0
     - 0
     - 20,277
     - Floorplan and closure of the derivative
   * - K2
     - routed, released band heights
     - +36.5 (flow)
     - 0
     - 0.0 (flow)
     - not run
     - 1
     - 0
     - 20,338
     - Floorplan and closure of the derivative
   * - CI1
     - CI of release 1.3, 25 of 25 steps in one lane, 16 min 18 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Clean-checkout sign-off and release 1.3
   * - CI2
     - CI with the derivative, 34 of 34 steps in three lanes, 7 min 17 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.4 with the compact derivative
   * - C6
     - clean checkout, five databases (PASS, PASS, PASS, PASS, PASS)
     - +41.3, +31.8, +35.6, +35.0, +58.0
     - 0
     - +1.0, +1.5, +1.9, +1.9, +2.4
     - 51.46, 51.50, 60.68, 60.68, 52.10
     - 0
     - 0
     - 20,025, 20,073, 20,350, 20,350, 20,277
     - Release 1.4 with the compact derivative
   * - R6
     - release runs, five databases (PASS, PASS, PASS, PASS, PASS)
     - +41.3, +31.8, +35.6, +35.0, +58.0
     - 0
     - +1.0, +1.5, +1.9, +1.9, +2.4
     - 51.46, 51.50, 60.68, 60.68, 52.10
     - 0
     - 0
     - 20,025, 20,073, 20,350, 20,350, 20,277
     - Release 1.4 with the compact derivative
   * - CI3
     - CI of the landing commit, 34 of 34 steps in three lanes, 7 min 39 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.4 with the compact derivative
   * - CI4
     - CI with coverage and mutants of the metal revision and the derivative, 34 of 34 steps, 9 min 3 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.4 with the compact derivative
   * - N1
     - routed, sign-off with ``--record`` (PASS)
     - +63.1
     - 0
     - +3.1
     - 54.79
     - 0
     - 0
     - 13,245
     - Floorplan and closure of the half derivative
   * - N2
     - routed, core 1.62 um lower
     - +48.2 (flow)
     - 0
     - +4.2 (flow)
     - not run
     - 0
     - 0
     - 13,325
     - Floorplan and closure of the half derivative
   * - N3
     - routed, core 3.78 um lower
     - +45.9 (flow)
     - 0
     - +4.1 (flow)
     - not run
     - 1
     - 0
     - 13,248
     - Floorplan and closure of the half derivative
   * - CI5
     - CI with the half derivative, 46 of 46 steps in four lanes, 7 min 46 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.5 with the half derivative
   * - C7
     - clean checkout, six databases (PASS, PASS, PASS, PASS, PASS, PASS)
     - +41.3, +31.8, +35.6, +35.0, +58.0, +63.1
     - 0
     - +1.0, +1.5, +1.9, +1.9, +2.4, +3.1
     - 51.46, 51.50, 60.68, 60.68, 52.10, 54.79
     - 0
     - 0
     - 20,025, 20,073, 20,350, 20,350, 20,277, 13,245
     - Release 1.5 with the half derivative
   * - R7
     - release runs, six databases (PASS, PASS, PASS, PASS, PASS, PASS)
     - +41.3, +31.8, +35.6, +35.0, +58.0, +63.1
     - 0
     - +1.0, +1.5, +1.9, +1.9, +2.4, +3.1
     - 51.46, 51.50, 60.68, 60.68, 52.10, 54.79
     - 0
     - 0
     - 20,025, 20,073, 20,350, 20,350, 20,277, 13,245
     - Release 1.5 with the half derivative
   * - CI6
     - CI of the landing commit, 46 of 46 steps in four lanes, 7 min 45 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.5 with the half derivative
   * - C8
     - clean checkout of release 1.5 on another machine, 68 of 69 steps, metal proof undecided
     - +41.3, +31.8, +35.6, +35.0, +58.0, +63.1
     - 0
     - +1.0, +1.5, +1.9, +1.9, +2.4, +3.1
     - 51.46, 51.50, 60.68, 60.68, 52.10, 54.79
     - 0
     - 0
     - 20,025, 20,073, 20,350, 20,350, 20,277, 13,245
     - Metal proof that repeats
   * - Q2
     - equivalence proofs repeated, idle and loaded, with and without a step budget
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Metal proof that repeats
   * - C9
     - clean checkout, six databases (PASS, PASS, PASS, PASS, PASS, PASS), 70 of 70 steps
     - +41.3, +31.8, +35.6, +35.0, +58.0, +63.1
     - 0
     - +1.0, +1.5, +1.9, +1.9, +2.4, +3.1
     - 51.46, 51.50, 60.68, 60.68, 52.10, 54.79
     - 0
     - 0
     - 20,025, 20,073, 20,350, 20,350, 20,277, 13,245
     - Metal proof that repeats
   * - CI7
     - CI of commit dcf6d2e, 46 of 46 steps in four lanes, 6 min 7 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Metal proof that repeats
   * - P1
     - poisoned-word run, previous and mended RTL (FAIL, PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Poison of an included response
   * - E2
     - ECO again, five attempts, clocks and goals passed on the last
     - +40.2
     - 0
     - +0.6
     - 51.66
     - 0
     - 0
     - 20,145
     - Poison of an included response
   * - C10
     - clean checkout, six databases (PASS, PASS, PASS, PASS, PASS, PASS), 70 of 70 steps
     - +41.3, +40.2, +46.2, +46.2, +30.0, +54.2
     - 0
     - +1.0, +0.6, +1.9, +1.9, +0.8, +3.0
     - 51.46, 51.66, 61.11, 61.12, 52.15, 55.23
     - 0
     - 0
     - 20,025, 20,145, 20,248, 20,248, 20,245, 13,295
     - Poison of an included response
   * - R8
     - release runs, six databases (PASS, PASS, PASS, PASS, PASS, PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Poison of an included response
   * - CI8
     - CI of commit 5c55f7b, 46 of 46 steps in four lanes, 11 min 54 s beside run C10
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Poison of an included response
