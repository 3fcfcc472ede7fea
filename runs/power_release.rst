.. ----------------------------------------------------------------------
.. power_release.rst  Clean-checkout sign-off and release runs, C4 and R4
.. ----------------------------------------------------------------------

====================================================
Runs C4 and R4: clean-checkout sign-off, release 1.2
====================================================

1  Run C4
=========

C4 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``a6db511`` with an empty ``build/`` folder, standing beside the locked
files so that the lock was compared. The three databases were rebuilt from
committed files: the frozen synthesis and layout, the ECO, the 1.0 GHz
grade's sources, synthesis and layout, the views of the three databases,
the three sign-off runs, the equivalence of the three routed netlists,
the covering proof and every own check with its bad input. It took 70
minutes and ended::

    PASS fast-signoff-run        1259 s
    PASS fast-own-checks          105 s
    PASS fast-check-skew           11 s
    PASS fast-check-floorplan       4 s
    PASS fast-check-floorplan-bad     1 s
    PASS fast-port-compare         10 s
    PASS fast-port-compare-bad      9 s
    PASS fast-other-way             1 s
    PASS fast-other-way-bad         1 s
    PASS fast-enable-cover         66 s
    PASS fast-enable-cover-bad    130 s
    PASS fast-equivalence-final    12 s
    PASS check-views-fast          23 s
    33 passed, 0 failed

The three sign-off runs ended::

    SIGNOFF PASS amo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run. C4 wrote the grade's new
figures to ``runs/signoff.csv`` (power 60.379 mW, setup +46.3 ps, hold
+1.5 ps, 31,523 cells) and left those of the 850 MHz configurations
unchanged.

The final DEFs of the frozen and ECO databases are the same, byte for
byte, as those of run C1 (MD5 ``bdb2ffc7...`` and ``b88483c7...``), and
the grade's final DEF is the same as that of run F4 in the working tree
(MD5 ``9a43bb43...``). ``scripts/same_layout`` compared the frozen and ECO
GDS files with those of run C3::

    frozen  9063634 records compared, 195 time stamps differ, 0 other records differ
    ECO     9139224 records compared, 199 time stamps differ, 0 other records differ

The own checks of the grade gave an idle power ratio of 4.71%, an SLVT
share of 0.59%, a skew over all sinks of 22.9 ps at SS and 17.5 ps at FF
after the routed repair, every chain shifting, no control output unknown
after reset, and an update interval of 2 cycles and a read merge of 4
cycles on the routed netlist. Those of the 850 MHz databases are
unchanged from run C3.

2  Run R4
=========

R4 is ``signoff run --release`` of each configuration at commit
``9cd0b3f``, after ``runs/signoff.csv`` was committed, in C4's clone
beside the locked files and on C4's build folder, which the pull of that
commit left as it was, since it changed no input of a stage. The three
runs went in parallel at five threads each and took 26 to 28 minutes.

All three ran with nothing open, and the ``record`` check compared every
figure with the recorded ones (21 of 21 items each). They ended::

    SIGNOFF PASS amo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS amo-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS amo_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` gives the verdict PASS with ``release`` true and no
check left out. The lock check passed in all three: 0 of 8 locked files
missing or changed, and no pending row. The grade's figures of R4 are
those of the table below, with release 1.1's grade (run R3) beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure of the grade
     - Release 1.1 (R3)
     - Release 1.2 (R4)
   * - Power of the workload (mW)
     - 68.21
     - 60.38
   * - Setup slack, func and shift, SS (ps)
     - +52.6, +326.0
     - +46.3, +308.9
   * - Hold slack, FF (ps)
     - +0.9
     - +1.5
   * - Static IR drop, worst rail
     - 0.71%
     - 0.62%
   * - Clock-pin slew at TT (ps)
     - 31.9
     - 31.3
   * - Port registers from the mean arrival (ps)
     - 9.2
     - 11.8

3  Continuous integration
=========================

``.ci/run`` with an empty ``HOME``, in a fresh clone of commit ``a632fb4``
with no ``build/`` folder, passed 22 of 22 steps in 13 minutes 57 seconds,
while run C4 used the same machine, and at commit ``315239e``, alone on
the machine, in 16 minutes. The grade's steps of the first run were::

    PASS fast-function-checks     123 s
    PASS fast-port-compare          8 s
    PASS fast-port-compare-bad      7 s
    PASS fast-other-way             1 s
    PASS fast-other-way-bad         1 s
    PASS fast-enable-cover         47 s
    PASS fast-enable-cover-bad    133 s
    PASS fast-place                35 s
    PASS fast-equivalence           9 s
    PASS fast-early               106 s
    PASS fast-check-floorplan       2 s
    PASS fast-check-floorplan-bad     1 s
    22 passed, 0 failed

4  Not checked
==============

Sign-off's ``rtl`` check rests 604 compare points of the grade's netlist
on random cycles, as it does for the 850 MHz netlists (run Q1). The
macros' timing, power and IR drop rest on the typical-only view.
