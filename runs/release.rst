.. ----------------------------------------------------------------------
.. release.rst  Clean-checkout sign-off and release runs, C1 to R2
.. ----------------------------------------------------------------------

=======================================================
Runs C1 to R2: clean-checkout sign-off, releases 1.0, 1.0.1
=======================================================

1  Run C1
=========

C1 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``32e9841`` with an empty ``build/`` folder, so that both databases were
rebuilt from committed files: synthesis, every layout stage, the ECO's
sources, synthesis and steps, the views of both databases, both sign-off
runs, the equivalence of both routed netlists and every own check with
its bad input. It took 37 minutes and ended::

    PASS eco-signoff-run          865 s
    PASS eco-own-checks            86 s
    PASS eco-check-skew             5 s
    PASS eco-equivalence           11 s
    PASS check-views-eco           29 s
    PASS eco-changes               15 s
    20 passed, 0 failed

The two sign-off runs ended::

    SIGNOFF PASS amo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run; C1 wrote the figures of
both configurations to ``runs/signoff.csv``. The final DEFs of both
databases are the same, byte for byte, as those of runs W3 and E1 in the
working tree, and so is the generated ``eco/changes.txt``.

The own checks gave the following.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Frozen
     - ECO
   * - Scan shift through every chain
     - 8,267 of 8,267 flops
     - 8,331 of 8,331 flops
   * - Four-state reset (RTL, synthesis, routed)
     - pass
     - pass
   * - Clock skew, all sinks, SS and FF (ps)
     - 21.3, 14.6
     - 21.1, 14.2
   * - Idle power against the workload (%)
     - 3.55
     - 3.54
   * - SLVT share (%)
     - 0.31
     - 0.31
   * - Bench figures on the routed netlist
     - met
     - met
   * - Equivalence of the routed netlist
     - proved
     - proved
   * - Views against the database
     - 21 of 21
     - 21 of 21

Against W2, the frozen database gave up 28.8 ps of setup and 10.1 ps of
hold for 3,489 fewer hold buffers (run H1). The ECO cost 9.5 ps of setup
at SS, on a path from a tag macro to a data macro's clock gate, and added
0.04 mW to the workload's power.

2  Run R1
=========

R1 is ``signoff run --release`` of each configuration in the same clone,
at commit ``c611ff2``, after ``runs/signoff.csv`` and the documents were
committed. Both ran with nothing open, and the ``record`` check compared
every figure with the recorded ones (21 of 21 items each). They ended::

    SIGNOFF PASS amo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS amo-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` gives the verdict PASS with ``release`` true and no
check left out.

3  Run C2
=========

C2 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``be8eb82``, release 1.0.1's testbench (runs B1 to B3), with an empty
``build/`` folder. It took 33 minutes and passed 20 of 20 steps, and the
two sign-off runs ended::

    SIGNOFF PASS amo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amo-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEFs of both databases are the same, byte for byte, as those of
run C1 (MD5 ``bdb2ffc7...`` and ``b88483c7...``), and ``eco/changes.txt``
was regenerated unchanged. The GDS files differ from C1's only in the write
times that the GDS writer puts into each library and structure header.
``scripts/same_layout`` compared them record by record::

    frozen  9063634 records compared, 195 time stamps differ, 0 other records differ
    ECO     9139224 records compared, 199 time stamps differ, 0 other records differ

The same script refused a copy of C1's frozen GDS with one coordinate bit
flipped (``1 other records differ``) and a copy cut short.

Only two recorded figures moved, in both configurations: the idle window
of ``test=idle`` starts and ends one core cycle later (369.6 to 370.7 ns,
3,897.6 to 3,898.7 ns), as run B3 explains. The idle power ratio over the
new window is unchanged at 3.55% (frozen) and 3.54% (ECO), and so are
every other own check's figures in section 1. C2 wrote the figures to
``runs/signoff.csv``.

4  Run R2
=========

R2 is ``signoff run --release`` of each configuration in the same clone,
at commit ``388db34``, after ``runs/signoff.csv`` was committed.

Both ran with nothing open, in parallel at six threads each, and took 18
minutes. The ``record`` check compared every figure with the recorded ones
(21 of 21 items each). They ended::

    SIGNOFF PASS amo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS amo-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` gives the verdict PASS with ``release`` true and no
check left out. The bench, coverage, mutants and gate-level checks ran the
new testbench: line and branch coverage 99.3% and 99.2% on both RTLs, all
mutants caught, and 22 and 24 gate-level items passed.

5  Not checked
==============

Sign-off's ``rtl`` check still rests 744 compare points of the frozen
netlist and 714 of the ECO's on random cycles (run Q1). The macros' timing,
power and IR drop rest on the typical-only view. Two builds of one layout
are not the same byte for byte in GDS, since the writer stamps the time.
