.. ----------------------------------------------------------------------
.. half_release.rst  Clean-checkout sign-off and release runs, C7 and R7
.. ----------------------------------------------------------------------

==============================================================
Runs C7, R7, CI5 and CI6: release 1.5 with the half derivative
==============================================================

1  Run C7
=========

C7 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``ab08c0b`` with an empty ``build/`` folder, standing beside the locked
files so that the lock was compared. The six databases were rebuilt from
committed files: the five released ones as in run C6, and the half
derivative's sources, synthesis, layout with its spare field, views,
sign-off run, own checks, skew, width lint, 256-set proof and bench, bad
copies of the bench, floorplan checks with the bad case, equivalence and
pin map. It took 115 minutes and ended::

    PASS half-signoff-run                   781 s
    PASS half-own-checks                    115 s
    PASS half-check-skew                      7 s
    PASS half-lint                            7 s
    PASS half-lint-bad                        7 s
    PASS half-same-256                       30 s
    PASS half-bench-256                      16 s
    PASS half-bench-bad                       4 s
    PASS half-check-floorplan                 3 s
    PASS half-check-floorplan-final           6 s
    PASS half-check-floorplan-bad             4 s
    PASS half-equivalence-final              10 s
    PASS check-views-half                    19 s
    PASS half-pin-map                         0 s
    69 passed, 0 failed in 6915 s

The six sign-off runs ended::

    SIGNOFF PASS amo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_fast_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_half: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run. C7 left
``runs/signoff.csv`` unchanged: the half derivative's figures equal those
that run N1 recorded, and the five released configurations' those of run
C6.

The final DEFs of the five released databases are the same, byte for
byte, as those of run C6 (MD5 ``bdb2ffc7...``, ``b88483c7...``,
``1903d7c3...``, ``734e86c2...`` and ``f14543d4...``), and the half
derivative's is the same as run N1's in the working tree
(``e20ea52e...``). The pin map written by ``make half-pin-map`` equalled
the committed one. The own checks gave the figures below, those of the
five released databases equal to run C6's.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Own check
     - Frozen
     - ECO
     - Grade
     - Metal
     - Compact
     - Half
   * - Idle against workload power (%)
     - 3.55
     - 3.54
     - 7.65
     - 7.65
     - 7.39
     - 6.16
   * - SLVT share (%)
     - 0.31
     - 0.31
     - 0.65
     - 0.65
     - 0.29
     - 0.20
   * - Skew over all sinks after repair, SS (ps)
     - 21.3
     - 21.1
     - 32.1
     - 32.5
     - 22.7
     - 23.1
   * - Skew over all sinks after repair, FF (ps)
     - 14.6
     - 14.2
     - 20.2
     - 20.2
     - 17.6
     - 16.4

Every chain shifted in each database's scan shift check, no control
output was unknown after reset, the bench figures gave an update every
2.0 cycles and a read merge of 4 cycles on each routed netlist, and the
project's equivalence check proved each routed netlist equal to its RTL.

2  Run R7
=========

R7 is ``signoff run --release`` of each configuration at commit
``31536d3``, in a clone of that commit beside the locked files, on C7's
build folder. Between ``ab08c0b`` and ``31536d3`` only documents and the
printed form of the floorplan check's utilisation target changed, and no
build step has those as an input, so sign-off judged what C7 built. The
runs went at three threads each, two at a time while C7 was still
building the two derivatives, and three at a time after it ended.

All six ran with nothing open, and the ``record`` check compared every
figure with the recorded ones (21 of 21 items each). They ended::

    SIGNOFF PASS amo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS amo-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS amo_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS amo_fast_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS amo_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS amo_half: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each ``report.json`` gives the verdict PASS with ``release`` true and no
check left out. The lock check passed in all six: 0 of 10 locked files
missing or changed, no pending row, and every locked limits file of the
level's name included. The main figures are given below. Those of the
five released databases equal run R6's, and the macros' figures rest on
their typical-only view and are estimates.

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
     - +31.8
     - +35.6
     - +35.0
     - +58.0
     - +63.1
   * - Hold slack, FF (ps)
     - +1.0
     - +1.5
     - +1.9
     - +1.9
     - +2.4
     - +3.1
   * - Power of the workload (mW)
     - 51.46
     - 51.50
     - 60.68
     - 60.68
     - 52.10
     - 54.79
   * - Die area (um2)
     - 36,090
     - 36,090
     - 36,090
     - 36,090
     - 28,867
     - 20,523

3  Continuous integration
=========================

CI5 is ``.ci/run`` with an empty ``HOME`` in a fresh clone of commit
``c7f5a26`` with no ``build/`` folder. It passed 46 of 46 steps in
7 minutes 46 seconds, against 34 steps in 9 minutes 3 seconds before the
half derivative joined (run CI4). The half derivative's steps run in a
fourth lane beside the other three, after the shared sources::

    lane 3
    PASS half-lint                            8 s
    PASS half-lint-bad                        8 s
    PASS half-function-checks               141 s
    PASS half-same-256                       35 s
    PASS half-bench-256                      15 s
    PASS half-bench-bad                       1 s
    PASS half-place                          28 s
    PASS half-equivalence                     8 s
    PASS half-early                          97 s
    PASS half-check-floorplan                 2 s
    PASS half-check-floorplan-bad             3 s
    46 passed, 0 failed in 466 s

The longest lane is the grade's, at about 7 minutes. ``c7f5a26`` ran one
bad copy of the bench, and the two added later take about 3 seconds more.
CI6, the same run on commit ``392963c`` with the three bad copies and the
documents of the release, passed 46 of 46 steps in 7 minutes 45 seconds.
