.. ----------------------------------------------------------------------
.. metal_proof.rst  Undecided proof of the metal revision, runs C8 and Q2
.. ----------------------------------------------------------------------

=================================================
Runs C8, Q2 and C9: a metal proof that repeats
=================================================

1  Run C8
=========

C8 is ``make signoff SIGNOFF_FLAGS=--record`` of release 1.5 (commit
``fe66507``) in a fresh clone with an empty ``build/`` folder beside the
locked files, on another 15-core machine. All six sign-off runs gave
SIGNOFF PASS, the record left ``runs/signoff.csv`` unchanged, and the six
final DEFs have run C7's MD5 sums (``bdb2ffc7``, ``b88483c7``,
``1903d7c3``, ``734e86c2``, ``f14543d4``, ``e20ea52e``). The run took 231
minutes, against 115 for run C7, and ended::

    FAIL metal-equivalence                  124 s
    68 passed, 1 failed in 13840 s

The metal revision's proof ended undecided after 120 s of its 3,600 s
budget, with no relation found between the registers of the routed
netlist and those of the revised RTL. The lines of its log stand in the
tool notes (section 6). Run six times afterwards on the same build, the
same command proved the netlist equal each time, in 42 to 48 s. Every
other proof of C8 passed.

2  Diagnosis, run Q2
====================

Q2 is a series of runs of the project's equivalence check, at four
threads as make runs it, on run C7's build, whose metal netlist is C8's.
A run was pinned to one, two or four cores with one to seven busy loops
on the same cores, to stand for a loaded machine. Two runs took the same
path when their search traces (``run.log``) agree, as sets of lines, once
times, tick counts, memory figures and progress lines are taken out.

The metal revision's proof runs without hints, with registers free, so
the checker pairs the netlist's registers with the RTL's by their
behaviour in simulation and then proves the relation by induction. That
search works in shares of wall time. The number of simulation runs that
pair registers, the members kept in each round and the relation given to
the induction changed with the load, as the table shows. All 30 runs
passed, so the undecided end of C8 was not reproduced, but the path that
decides it depends on the load.

.. list-table::
   :header-rows: 1
   :widths: 42 8 14 16 20

   * - Runs of the proof without a step budget
     - Runs
     - Passed
     - Wall time (s)
     - Search paths
   * - idle, three side by side
     - 3
     - 3
     - 24
     - not traced
   * - beside 24 busy loops on 15 cores
     - 4
     - 4
     - 58 to 62
     - not traced
   * - pinned, one to four cores, one or two loops a core
     - 10
     - 10
     - 51 to 94
     - nine (601 to 645 simulation runs)
   * - pinned to one core with three loops
     - 5
     - 5
     - 145 to 151
     - three
   * - pinned to one core with seven loops
     - 8
     - 8
     - 304 to 313
     - four

C8's log names a suspect register and two resets. Neither is a cause.
The same lines, down to the suspect ``u_apb.response_ready`` and the
68 spare flops, end each of the five bad copies of section 4 and the
frozen netlist's hinted proof under a step budget. The checker reports
them whenever its relation fails. The 68 spare flops have no partner in
the RTL because nothing reads them, and a proof with free registers
needs none for them. The resets are named as advice only, since the job
names no reset and the claim holds from every power-up.

3  Fix
======

The checker can bound its search by counted steps as well as by wall
time. The project's equivalence script now gives that step budget,
10^11 steps, to every job without hints. The key lets nothing off, and
the claim of a pass is worded as before: mode replace with free
registers, ``scan_en`` and ``test_mode`` held at 0, the RTL's power-up
chosen freely, x of the RTL as don't care, no glitch check, and the 20
macros compared at their pins. The metal revision's proof counts about
0.85 x 10^9 steps.

With the step budget every run took one path, whatever the load.

.. list-table::
   :header-rows: 1
   :widths: 42 8 14 16 20

   * - Runs of the proof with the step budget
     - Runs
     - Passed
     - Wall time (s)
     - Search paths
   * - idle, and pinned to one core with one loop
     - 2
     - 2
     - 17 and 50
     - one
   * - pinned, one to four cores, one or two loops a core
     - 10
     - 10
     - 58 to 73
     - the same one
   * - pinned to one core with three loops
     - 5
     - 5
     - 101 to 106
     - the same one

A first version gave the step budget to every job. The checker then drops
the part of its search that follows the hints, and the hinted proofs of
the frozen, ECO, grade, compact and half netlists, routed and placed,
ended undecided (7 of 7 run), while the two 256-set proofs passed. Hinted
jobs therefore get no step budget (commit ``4988bae``), and their search
still varies from run to run.

4  Repeats and the bad copy
===========================

At commit ``4988bae`` every proof of the project ran five times one after
another on C7's build while run C9 (section 5) ran ``signoff run`` of the
frozen database, with a load average of 8.2 to 12.9 on 15 cores. The
metal revision's proof ran once more on an idle machine, four times while
C9 laid out the ECO, and seven times while C9 ran the ECO's
``signoff run`` (two of them as it started), and once in C9 itself. All
passed. The metal revision's runs counted 0.82 to 0.87 x 10^9 steps.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 16 24

   * - Proof
     - Runs
     - Passed
     - Wall time (s)
     - Search paths
   * - metal revision, routed, no hints
     - 17 + 1
     - 18
     - 23 to 35
     - one, in all 17 compared
   * - frozen, routed
     - 5
     - 5
     - 16 to 20
     - three
   * - ECO, routed
     - 5
     - 5
     - 10 to 12
     - two
   * - grade, routed
     - 5
     - 5
     - 11 to 14
     - four
   * - compact derivative, routed
     - 5
     - 5
     - 12 to 13
     - five
   * - half derivative, routed
     - 5
     - 5
     - 11 to 13
     - five
   * - 256-set netlist against the metal revision's RTL
     - 5
     - 5
     - 10 to 12
     - four
   * - 256-set netlist against its own RTL
     - 5
     - 5
     - 11 to 13
     - two
   * - frozen, grade, compact and half, placed (CI)
     - 20
     - 20
     - 10 to 19
     - three, two, four and four

The covering proof of the grade's macro enables runs one prover per
property with a limit of 600 s, single-threaded, with no search in shares
of time. It passed five of five runs in 45 to 57 s, its longest prover run
31.5 s. The compact derivative's RTL check is a ``diff`` and has no
search.

``make metal-equivalence-bad`` gives the metal revision's proof a copy of
the routed netlist in which the NAND that drives ``ERR_STICKY`` bit 4
(``spare_16_nand2_0``) is an AND. The proof does not pass, but it ends
undecided (exit 2) and not with a difference (exit 1). It finds the
registers that differ and no trace that shows them at a port from every
power-up of the RTL, which a job without a reset needs, because each path
of the change reaches a port only through an APB read into the core
domain and back. Four other inverted gates on nets of the change ended
the same way. Naming the reset was tried on the first copy and was still
undecided after 26 minutes. It would also let off what the design does
before its reset, so it was not taken. The bad copy therefore shows the
check failing, not a difference found, and this stays a known limit.

5  Run C9
=========

C9 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``4988bae`` with an empty ``build/`` folder beside the locked files, on
this project's 15-core machine, with the proof runs of section 4 beside
it for its first 31 minutes. It took 119 minutes and ended::

    PASS equivalence-final                   15 s
    PASS eco-equivalence                     11 s
    PASS fast-equivalence-final              11 s
    PASS metal-equivalence                   23 s
    PASS metal-equivalence-bad               37 s
    PASS compact-equivalence-final           11 s
    PASS half-equivalence-final               8 s
    70 passed, 0 failed in 7150 s

The six sign-off runs ended::

    SIGNOFF PASS amo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_fast_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo_half: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record left ``runs/signoff.csv`` unchanged, and the six final DEFs
are those of run C7, byte for byte (``bdb2ffc7``, ``b88483c7``,
``1903d7c3``, ``734e86c2``, ``f14543d4``, ``e20ea52e``). The metal
revision's proof counted 819,774,768 steps, and its bad copy ended
undecided after 1,266,485,802 steps, as in section 4.

6  Release runs and CI
======================

``signoff run --release`` of the six configurations on C9's build was
not run, for lack of time. Release 1.5.1 therefore rests on C9, whose
recorded sign-off figures equal run R7's.

CI7 is ``.ci/run`` with an empty ``HOME`` in a fresh clone of commit
``dcf6d2e``. It passed 46 of 46 steps in 6 minutes 7 seconds, against
7 minutes 45 seconds in run CI6. The placed netlists' proofs in it have
hints and so no step budget.
