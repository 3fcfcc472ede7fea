.. ----------------------------------------------------------------------
.. first_synthesis.rst  First synthesis and the choice of LANES
.. ----------------------------------------------------------------------

=================================
Run S1: first synthesis and LANES
=================================

1  Purpose
==========

The first synthesis of the full RTL sets the number of merge lanes. The
specification plans eight lanes and accepts four to eight, and the value
that comes nearest the planned size is kept.

2  Results
==========

Both widths were synthesized from the same RTL at the slow corner with the
functional constraints, the second with the ``LANES`` parameter overridden
on the command line only. The cell counts and areas are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Figure
     - LANES = 8
     - LANES = 4
   * - Standard cells
     - 30,826
     - 27,575
   * - Flip-flops
     - 8,271
     - 8,273
   * - LVT / RVT / SLVT cells
     - 3,524 / 26,263 / 1,039
     - 2,790 / 24,006 / 779
   * - Standard-cell area (um2)
     - 4,778.0
     - 4,410.9
   * - Estimated clock slack at 1,176 ps (ps)
     - 0
     - +5
   * - Run time (s)
     - 23
     - 18

3  Decision
===========

``LANES`` stays at 8. Both counts lie below the planned 46,000 cells
before scan and layout, and eight lanes come nearest. The gap to the plan
comes mostly from the register-heavy units, which map to fewer gates than
the plan's estimate. No logic is added to reach a size. The outline is
derived from this count (237.4 x 148.5 um core, aspect 1.60, 53.9%
utilisation with the estimated taps).

4  Not checked
==============

The clock estimate of synthesis uses ideal clocks and no wires. It is
judged again after placement (run P1).
