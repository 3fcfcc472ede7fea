.. ----------------------------------------------------------------------
.. metal_release.rst  Clean-checkout sign-off and release runs, C5 and R5
.. ----------------------------------------------------------------------

====================================================
Runs C5 and R5: clean-checkout sign-off, release 1.3
====================================================

1  Run C5
=========

C5 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``871d90c`` with an empty ``build/`` folder, standing beside the locked
files so that the lock was compared. The four databases were rebuilt from
committed files: the frozen synthesis and layout, the ECO, the 1.0 GHz
grade's sources, synthesis and layout with the spare field and the
revision cells, the metal revision on the grade's final database, the
views of the four databases, the four sign-off runs, the equivalence of
the four routed netlists, the covering proof and every own check with its
bad input. It took 74 minutes and ended::

    PASS fast-signoff-run         848 s
    PASS fast-own-checks           77 s
    PASS fast-check-skew            7 s
    PASS fast-check-floorplan       3 s
    PASS fast-check-floorplan-bad     0 s
    PASS fast-check-floorplan-final     8 s
    PASS fast-check-floorplan-spares-bad     3 s
    PASS fast-port-compare          6 s
    PASS fast-port-compare-bad      6 s
    PASS fast-other-way             0 s
    PASS fast-other-way-bad         1 s
    PASS fast-enable-cover         38 s
    PASS fast-enable-cover-bad     93 s
    PASS fast-equivalence-final     8 s
    PASS check-views-fast          20 s
    PASS metal-signoff-run        856 s
    PASS metal-own-checks          92 s
    PASS metal-check-skew           4 s
    PASS metal-equivalence         22 s
    PASS metal-changes              8 s
    PASS metal-changes-bad         10 s
    PASS metal-port-compare         8 s
    PASS metal-port-compare-bad     7 s
    PASS metal-bench-bad           23 s
    PASS check-views-metal         20 s
    45 passed, 0 failed

The four sign-off runs ended::

    SIGNOFF PASS amo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_fast_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run. C5 wrote the grade's new
figures to ``runs/signoff.csv`` (power 60.677 mW, setup +35.6 ps, hold
+1.9 ps, 31,559 synthesized cells) and left those of the 850 MHz
configurations and of the metal revision, recorded by run M1, unchanged.

The final DEFs of the frozen and ECO databases are the same, byte for
byte, as those of run C1 (MD5 ``bdb2ffc7...`` and ``b88483c7...``), and
those of the grade and the metal revision are the same as those of runs
F6 and M1 in the working tree (MD5 ``1903d7c3...`` and ``734e86c2...``).
``scripts/same_layout`` compared the GDS files of the frozen and ECO
databases with those of run C4, and those of the grade and the revision
with those of runs F6 and M1::

    frozen  9063634 records compared, 195 time stamps differ, 0 other records differ
    ECO     9139224 records compared, 199 time stamps differ, 0 other records differ
    grade   9337320 records compared, 222 time stamps differ, 0 other records differ
    metal   9343901 records compared, 222 time stamps differ, 0 other records differ

The own checks of the grade and of the metal revision each gave an idle
power ratio of 7.65% and an SLVT share of 0.65%, skew within 80 ps over
all sinks, every chain shifting and no control output unknown after
reset. The metal revision's change list (``metal/changes.txt``) was
written again equal to the committed one: no cell added, removed,
resized or moved, pins and supply nets equal, and wires that differ only
on the changed nets. Those of the 850 MHz databases are unchanged from
run C4.

2  Run R5
=========

R5 is ``signoff run --release`` of each configuration at commit
``b8ca85b``, after ``runs/signoff.csv`` was committed, in C5's clone
beside the locked files and on C5's build folder, which the pull of that
commit left as it was, since it changed no input of a stage. The four
runs went in parallel at three threads each and took 34 to 37 minutes.

All four ran with nothing open, and the ``record`` check compared every
figure with the recorded ones (21 of 21 items each). They ended::

    SIGNOFF PASS amo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS amo-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS amo_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS amo_fast_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` gives the verdict PASS with ``release`` true and no
check left out. The lock check passed in all four: 0 of 8 locked files
missing or changed, and no pending row. The figures of R5 are those of
the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Frozen
     - ECO
     - Grade
     - Metal revision
   * - Power of the workload (mW)
     - 51.46
     - 51.50
     - 60.68
     - 60.68
   * - Setup slack, func and shift, SS (ps)
     - +41.3, +397.6
     - +31.8, +398.2
     - +35.6, +311.4
     - +35.0, +311.2
   * - Hold slack, FF (ps)
     - +1.0
     - +1.5
     - +1.9
     - +1.9
   * - Static IR drop, worst rail
     - 0.62%
     - 0.62%
     - 0.71%
     - 0.71%
   * - Clock-pin slew at TT (ps)
     - 30.2
     - 31.0
     - 30.6
     - 30.6
   * - Port registers from the mean arrival (ps)
     - 11.5
     - 11.8
     - 11.2
     - 11.2
   * - Cells added, removed, resized, moved
     - n/a
     - 409, 84, 0, 0
     - n/a (not held)
     - 0, 0, 0, 0
   * - Placed cells
     - 36,857
     - 37,182
     - 38,784
     - 38,784

Sign-off's ``rtl`` check rests some compare points on random cycles
rather than a proof: 744 of 27,475 (frozen), 714 of 27,667 (ECO), 735 of
27,709 (grade) and 734 of 27,715 (metal revision), all of them in the
SEC-DED and tag-parity trees as in run Q1. The project's equivalence
check proves each routed netlist equal to its RTL in full, the metal
revision's without the synthesis stages as hints (run M1).

3  Continuous integration
=========================

``.ci/run`` with an empty ``HOME``, in a fresh clone of commit ``b8ca85b``
with no ``build/`` folder, passed 25 of 25 steps in 16 minutes 18
seconds. Its last steps were::

    PASS fast-place                35 s
    PASS fast-equivalence           9 s
    PASS fast-early               107 s
    PASS fast-check-floorplan       3 s
    PASS fast-check-floorplan-bad     1 s
    PASS fast-check-floorplan-spares-bad     3 s
    PASS metal-function-checks     35 s
    PASS metal-bench-bad           22 s
    25 passed, 0 failed

The commit that records runs C5 and R5 changes documents only.

4  Not checked
==============

The macros' timing, power and IR drop rest on the typical-only view.
The metal revision's bench extends the locked runs; it does not test
that bit 4 of ``ERR_STICKY`` reads 0 in the other three databases. No
silicon exists, so nothing here rests on measurement.
