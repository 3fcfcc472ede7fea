.. ----------------------------------------------------------------------
.. compact_release.rst  Clean-checkout sign-off and release runs, C6 and R6
.. ----------------------------------------------------------------------

======================================================================
Runs C6, R6, CI2, CI3 and CI4: release 1.4 with the compact derivative
======================================================================

1  Run C6
=========

C6 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``dbbf0e1`` with an empty ``build/`` folder, standing beside the locked
files so that the lock was compared. The five databases were rebuilt from
committed files: the four released ones as in run C5, and the compact
derivative's sources, synthesis, layout with its spare field, views,
sign-off run, own checks, skew, floorplan checks with the bad case,
equivalence and pin map. It took 94 minutes and ended::

    PASS compact-signoff-run                839 s
    PASS compact-own-checks                 101 s
    PASS compact-check-skew                   9 s
    PASS compact-same-rtl                     0 s
    PASS compact-check-floorplan              3 s
    PASS compact-check-floorplan-final        7 s
    PASS compact-check-floorplan-bad          4 s
    PASS compact-equivalence-final           10 s
    PASS check-views-compact                 28 s
    PASS compact-pin-map                      1 s
    55 passed, 0 failed in 5659 s

The five sign-off runs ended::

    SIGNOFF PASS amo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_fast_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run. C6 wrote the derivative's
figures to ``runs/signoff.csv`` and left those of the four released
configurations unchanged.

The final DEFs of the four released databases are the same, byte for
byte, as those of run C5 (MD5 ``bdb2ffc7...``, ``b88483c7...``,
``1903d7c3...`` and ``734e86c2...``), and the derivative's is the same as
run K1's in the working tree (``f14543d4...``). ``scripts/same_layout``
compared each GDS with the working tree's::

    frozen      9063634 records compared, 195 time stamps differ, 0 other records differ
    ECO         9139224 records compared, 199 time stamps differ, 0 other records differ
    grade       9337320 records compared, 222 time stamps differ, 0 other records differ
    metal       9343901 records compared, 222 time stamps differ, 0 other records differ
    derivative  7471853 records compared, 197 time stamps differ, 0 other records differ

The pin map written by ``make compact-pin-map`` equalled the committed
one. The derivative's own checks gave the figures below. Those of the
four released databases equal run C5's.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Own check
     - Derivative (C6)
     - Limit
   * - Idle against workload power
     - 7.39%
     - 15%
   * - SLVT share
     - 0.29%
     - 32%
   * - Skew over all sinks, after repair, SS and FF
     - 22.7 ps, 17.6 ps
     - 80 ps
   * - Scan shift
     - 9 chains, every bit shifted
     - every chain
   * - Four-state reset, RTL, synthesized and routed
     - pass
     - no control output unknown
   * - Update interval, read merge (routed netlist)
     - 2.0, 4 cycles
     - 2.0, 8
   * - Band density on the final database
     - 52.4%, 57.0%, 26.3%, 11.6%
     - 65%, 65%, 40%, 25%
   * - Equivalence of the routed netlist
     - proved, exit 0
     - exit 0

2  Run R6
=========

R6 is ``signoff run --release`` of each configuration at commit
``25b7578``, after ``runs/signoff.csv`` was committed, in C6's clone
beside the locked files and on C6's build folder. Between ``dbbf0e1`` and
``25b7578`` only documents, the recorded figures, the picture and a
picture target in ``compact/compact.mk`` changed. That file is an input of
the derivative's source copy, whose content it leaves the same, and no
layout stage has it as an input, so sign-off judged what C6 built. The five
runs were started in parallel at three threads each, and the machine ran
out of memory two minutes in: the kernel stopped the grade's run, and the
other four went on. The grade's run was started again alone, at four
threads, once the first of the four had ended. The four took 33 to 39
minutes, and the grade's second run 27 minutes.

All five ran with nothing open, and the ``record`` check compared every
figure with the recorded ones (21 of 21 items each). They ended::

    SIGNOFF PASS amo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS amo-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS amo_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS amo_fast_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS amo_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each ``report.json`` gives the verdict PASS with ``release`` true and no
check left out. The lock check passed in all five: 0 of 9 locked files
missing or changed, no pending row, and every locked limits file of the
level's name included. The derivative's figures of R6 are given below,
beside the ECO database's of R5. The macros' figures rest on their
typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Derivative (R6)
     - ECO database (R5)
     - Limit
   * - Setup slack, func and shift, SS (ps)
     - +58.0, +376.8
     - +31.8, +398.2
     - 0
   * - Hold slack, FF (ps)
     - +2.4
     - +1.5
     - 0
   * - Power of the workload (mW)
     - 52.10
     - 51.50
     - none at 850 MHz
   * - Static IR drop (%)
     - 0.83
     - 0.62
     - 3
   * - Clock skew, latency (ps)
     - 23.5, 279
     - 21.3, 268
     - skew 80
   * - Port registers from the mean arrival (ps)
     - 11.3
     - 11.8
     - 58.8
   * - Die area (um2)
     - 28,867
     - 36,090
     - at most 28,872 for the derivative
   * - Cells, synthesized and placed
     - 31,029, 37,656
     - 31,084, 37,182
     - 100,000
   * - Coverage, lines and branches
     - 99.3%, 99.2%
     - 99.3%, 99.2%
     - 90%
   * - Mutants caught, all and control
     - 100%, 100%
     - 100%, 100%
     - 85%, 70%

The derivative's power is 1.2% above the ECO database's, within the 2%
that was expected, since the same function runs at the same period and
the smaller outline shortens the wires (429,823 um against 435,526 um)
while the field's clocked flops add their share.

3  Continuous integration
=========================

``.ci/run`` with an empty ``HOME``, in a fresh clone of commit ``93a61e0``
with no ``build/`` folder, passed 34 of 34 steps in 7 minutes 17 seconds
(run CI2), against 25 steps in 16 minutes 18 seconds before the
derivative joined (run CI1, release 1.3). The patched sources and the
released floorplan are built first, and the rest runs in three lanes
side by side, at four threads each. The derivative's lane ended::

    lane 2
    PASS metal-function-checks               46 s
    PASS metal-bench-bad                     26 s
    PASS compact-same-rtl                     0 s
    PASS compact-function-checks             38 s
    PASS compact-place                       30 s
    PASS compact-equivalence                 11 s
    PASS compact-early                      114 s
    PASS compact-check-floorplan              2 s
    PASS compact-check-floorplan-bad          3 s
    34 passed, 0 failed in 437 s

The longest lane is the grade's, at about 7 minutes. The commits after
``93a61e0`` change documents, the recorded figures, the pin map target's
heading and a picture target, so CI was run again on the landing commit
(run CI3, section 4).

4  Continuous integration of the landing commit
===============================================

``.ci/run`` with an empty ``HOME``, in a fresh clone of commit
``740b1fe`` with no ``build/`` folder, passed 34 of 34 steps in 7 minutes
39 seconds (run CI3). The commit that records it changes documents only.

5  Coverage and mutants of every level in CI
============================================

Until run CI3, CI ran only the lock, design and testbench checks of the
metal revision's and the derivative's copies, and their coverage and
mutants ran in ``make signoff`` alone. Both copies now run coverage and
mutants in CI too, as the frozen RTL and the copies of the ECO and the
grade do. The floorplan check's bad case of the derivative also takes the
macro's height from its LEF now, and moves the same 6,000 cells as before.

``.ci/run`` with an empty ``HOME``, in a fresh clone of commit ``5225a97``
with no ``build/`` folder, passed 34 of 34 steps in 9 minutes 3 seconds
(run CI4). The third lane grew from about 4.5 to 8 minutes and ended::

    lane 2
    PASS metal-function-checks              139 s
    PASS metal-bench-bad                     26 s
    PASS compact-same-rtl                     0 s
    PASS compact-function-checks            136 s
    PASS compact-place                       38 s
    PASS compact-equivalence                 11 s
    PASS compact-early                      131 s
    PASS compact-check-floorplan              3 s
    PASS compact-check-floorplan-bad          4 s
    34 passed, 0 failed in 543 s

The three lanes took 449, 523 and 488 seconds after the first two steps.
No database, limit or pending row changed.
