.. ----------------------------------------------------------------------
.. first_signoff.rst  First whole sign-off runs of the frozen design
.. ----------------------------------------------------------------------

=====================================
Runs W1 and W2: first whole sign-off
=====================================

1  Purpose
==========

These runs hold the routed layout of run L4 to every check of the
sign-off command in both modes, and then run the project's own checks
(``make signoff``). W1 ran on the layout of L4 at commit ``8015533``'s RTL,
W2 at commit ``20c74f7``, with the same RTL and the outline frozen in
``flow/outline.tcl`` and with
``--record``, which wrote ``runs/signoff.csv``.

2  Run W1
=========

W1 ended in SIGNOFF FAIL with 26 checks passed. The failing items fall in
two classes, neither of them in the design.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Class
     - Item
     - Cause and fix
   * - configuration
     - ``power`` and ``ir``, each 0 of 1
     - The workload was named ``test=workload``, but sign-off names a run
       by all its plusargs. It is now ``test=workload,seed=1``, with the
       window from the run's ``workload_start_ns`` to ``workload_end_ns``.
   * - record
     - ``record``, 0 of 1
     - ``runs/signoff.csv`` did not exist. W2 ran with ``--record``.

The report showed::

    ERROR power        0 of 1 items passed, 81 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for amo: run once with --record, and commit it
    SIGNOFF FAIL amo (not signed off): 26 passed; failed: power, ir, record

Power and IR drop were then run alone on the same layout and passed
(51.6 mW, 0.62% of static drop).

3  Run W2
=========

W2 gave SIGNOFF PASS. Its last lines were::

    PASS  ir           2 of 2 items passed, 651 s
    PASS  mutants      2 of 2 items passed, 668 s
    PASS  drc          3 of 3 items passed, 684 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS amo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of W1 and W2 are equal, because the frozen outline has
the values that the flow had derived. They are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - W2
   * - Setup slack, func, SS (ps)
     - +70.1
   * - Setup slack, shift, SS (ps)
     - +396.8
   * - Hold slack, both modes, FF (ps)
     - +11.1
   * - Clock skew, registers (ps)
     - 22.3
   * - Port registers from the mean arrival (ps)
     - 12.2
   * - Clock-pin slew at TT (ps)
     - 30.3
   * - Power of the workload (mW)
     - 51.6, of which 43.1 in the macros
   * - Static IR drop (%)
     - 0.62
   * - Utilisation (%)
     - 58.0
   * - Placed cells, no fill or taps
     - 40,354
   * - Router violations, DRC violations beyond stock
     - 0, 0
   * - Coverage, lines and branches (%)
     - 98.3, 97.5
   * - Mutants caught, all and control (%)
     - 100, 100

The project's own checks passed on the same layout: nine chains shift
their pattern, no control output is unknown after reset, skew over all
sinks is 21.9 ps at SS and 15.2 ps at FF, idle power is 3.5% of the
workload's and SLVT cells are 0.3%. Each also refused its bad input.

4  Not checked or estimated
===========================

Sign-off notes these limits, which stand for both runs:

* Timing, power and IR drop through the SRAM macros rest on their
  typical-only view, derated by 10%, and on 1.2 mW added to each macro.
* The macros have no GDS, so DRC and LVS take them as black boxes with their
  LEF pins. ASAP7 has no LVS deck: metal and vias are traced to the cells'
  pins and no device is extracted.
* DRC ran on 77 of the die's 384 windows of 10 um, and 57,407 markers lie in
  16 rules that stock blocks break too.
* The ``rtl`` check proved all but 742 of 27,475 compare points, which rest
  on 20,000 random cycles (the tag macros' enables and write data among
  them). The ``equiv`` check between the synthesized and the final netlist
  is a full proof.
* Crossings in the shift mode were not searched, and the reset bypass in
  that mode is listed with its reason, not verified.
* Activity for power comes from a run without cell delays, so glitch power
  is left out. ASAP7 has no antenna rules.
* The late change is not made, so there is no ECO database yet.
