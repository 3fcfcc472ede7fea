.. ----------------------------------------------------------------------
.. fast_release.rst  Clean-checkout sign-off and release runs, C3 and R3
.. ----------------------------------------------------------------------

====================================================
Runs C3 and R3: clean-checkout sign-off, release 1.1
====================================================

1  Run C3
=========

C3 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``6c55e02`` with an empty ``build/`` folder, so that the three databases
were rebuilt from committed files: the frozen synthesis and layout, the
ECO, the 1.0 GHz grade's sources, synthesis and layout, the views of the
three databases, the three sign-off runs, the equivalence of the three
routed netlists and every own check with its bad input. It took 57
minutes and ended::

    PASS fast-signoff-run         925 s
    PASS fast-own-checks          103 s
    PASS fast-check-skew            8 s
    PASS fast-check-floorplan       3 s
    PASS fast-check-floorplan-bad     1 s
    PASS fast-port-compare          6 s
    PASS fast-port-compare-bad      8 s
    PASS fast-equivalence-final    10 s
    PASS check-views-fast          23 s
    29 passed, 0 failed

The three sign-off runs ended::

    SIGNOFF PASS amo: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run. ``lock`` was not
applicable because the clone stood in a folder without the locked files
beside it, so nothing was compared; run R3 compared them. C3 wrote the
figures of the grade to ``runs/signoff.csv`` and left those of the 850 MHz
configurations unchanged.

The final DEFs of the frozen and ECO databases are the same, byte for
byte, as those of run C1 (MD5 ``bdb2ffc7...`` and ``b88483c7...``), and the
grade's final DEF is the same as that of run F2 in the working tree (MD5
``e5f76e8e...``). ``scripts/same_layout`` compared the GDS files with those
of run C2::

    frozen  9063634 records compared, 195 time stamps differ, 0 other records differ
    ECO     9139224 records compared, 199 time stamps differ, 0 other records differ

The own checks of the grade gave an idle power ratio of 4.65%, an SLVT
share of 0.60%, a skew over all sinks of 17.8 ps at SS and 11.1 ps at FF
after the routed repair (19.5 ps and 13.0 ps after the tree), every chain
shifting, no control output unknown after reset, and an update interval
of 2 cycles and a read merge of 4 cycles on the routed netlist. Those of
the 850 MHz databases are unchanged from run C2.

2  Run R3
=========

R3 is ``signoff run --release`` of each configuration at commit
``17d4884``, after ``runs/signoff.csv`` was committed, in a fresh clone
beside the locked files and on C3's build folder. The frozen and ECO runs
went in parallel at six threads each, then the grade's.

All three ran with nothing open, and the ``record`` check compared every
figure with the recorded ones (21 of 21 items each). The frozen and ECO
runs took 20 minutes and the grade's 13. They ended::

    SIGNOFF PASS amo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS amo-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS amo_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` gives the verdict PASS with ``release`` true and no
check left out. The lock check passed in all three: 0 of 8 locked files
missing or changed, and no pending row.

3  Continuous integration
=========================

``.ci/run`` with an empty ``HOME``, in a fresh clone of commit ``af2e14d``
with no ``build/`` folder, passed 20 of 20 steps in 10 minutes 47 seconds,
the grade's steps included::

    PASS fast-function-checks     120 s
    PASS fast-port-compare          9 s
    PASS fast-port-compare-bad      9 s
    PASS fast-other-way             0 s
    PASS fast-other-way-bad         1 s
    PASS fast-place                33 s
    PASS fast-equivalence           9 s
    PASS fast-early               104 s
    PASS fast-check-floorplan       3 s
    PASS fast-check-floorplan-bad     1 s
    20 passed, 0 failed

4  Not checked
==============

The other-way test (``make fast-other-way``) was added after commit
``6c55e02``, so C3 did not run it; it passed on the grade's RTL, refused
its bad copy, and runs in CI (section 3). Sign-off's ``rtl`` check rests
721 compare points of the grade's netlist on random cycles, as it does for
the 850 MHz netlists (run Q1). The macros' timing, power and IR drop rest
on the typical-only view.
