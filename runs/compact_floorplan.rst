.. ----------------------------------------------------------------------
.. compact_floorplan.rst  Floorplan trials and closure of the derivative
.. ----------------------------------------------------------------------

=========================================================
Runs K1 and K2: floorplan and closure of the derivative
=========================================================

1  Purpose
==========

Runs K1 and K2 take the metal revision's RTL through synthesis at 1.176 ns
and the layout flow in the derivative's outline of 208.818 x 138.240 um
(28,867 um2, 1.511:1), and compare two band arrangements in it. Figures
are at SS, 0.63 V, 100 C, functional mode, with 5% OCV and 35 ps setup
uncertainty. Timing through the macros rests on their typical-only view
derated by 10%, and power and IR drop on the fixed macro figure of the
limits, so those figures are estimates. Both runs used eight threads.

2  Synthesis
============

Synthesis of the metal revision's RTL at 1.176 ns, without the operator
choices of another run, estimated the clock as met with 3 ps to spare. Its
cell count is within 1.4% of the same RTL at 1.0 ns, as the table below
shows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Frozen RTL, 1.176 ns
     - Metal revision, 1.0 ns
     - Derivative, 1.176 ns (K1)
   * - Cells
     - 30,826
     - 31,454
     - 31,029
   * - Flops
     - 8,271
     - 8,339
     - 8,339
   * - Standard-cell area (um2)
     - 4,778.0
     - 4,839.3
     - 4,805.7
   * - SLVT cells
     - not recorded
     - 6.6%
     - 3.5%

3  Cause of the band change
===========================

In the frozen layout's route stage the middle band held 4,838 um2 of cells,
the north band 694 um2 and the south band only 57 um2, the port buffers of
the south edge. With the released band heights (north 12.96 um and south
6.48 um before rounding to the macro grid) the derivative's middle band is
32.4 um high, and its 6,497 um2 cannot take those cells at the released
density. K1 therefore gives the south band only what its port buffers and
one row of spare groups need, and the north band what its registers need,
and K2 keeps the released heights to show the difference. Everything else
is the same in both runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Band setting and result
     - K1 (kept)
     - K2 (released heights)
   * - North band, setting and height (um)
     - 8.64, 8.76
     - 12.96, 13.08
   * - South band, setting and height (um)
     - 2.16, 3.24
     - 6.48, 7.56
   * - Middle band height (um)
     - 40.08
     - 32.40
   * - Setup, detailed placement (ps)
     - +78.1
     - +93.0
   * - Hold at the macro inputs after the tree
     - 18 failing, -9.4 ps, then repaired
     - 63 failing, -10.7 ps, then repaired
   * - Global route overflow
     - 0
     - 1, in the centre channel of the south row
   * - Setup, extracted after detailed route (ps)
     - +41.5
     - +36.5
   * - Hold, extracted after detailed route (ps)
     - +1.8
     - 0.0
   * - Router violations
     - 0
     - 0

The global route's report by band (``build/compact/route/congestion_bands.rpt``)
gives the routing use and the cell density of each band. In K2 the
placer pushed the logic that the middle band could not hold into the
channels, whose density rose from 11.4% to 23.5%, and the channels'
routing use from 50.6% to 56.4%. The one overflow sat at x 102.0 um, y
47.3 um, the mouth of the check and tag channel::

    K1        capacity    usage  use %  overflow  free um2  cells %
    north       421890   206834   49.0         0      1810     52.3
    middle     1870540  1130628   60.4         0      8283     56.4
    south       157935    70001   44.3         0       670     26.3
    channels    769201   389562   50.6         0      3314     11.4

    K2        capacity    usage  use %  overflow  free um2  cells %
    north       605965   294826   48.7         0      2703     48.4
    middle     1448650   902622   62.3         0      6497     57.3
    south       342375   148321   43.3         0      1562     28.1
    channels    779876   440017   56.4         1      3314     23.5

K2 also routed, but it crowds the macro pins in the channels, where the
macro-input hold cells must stand, and it closes with no hold margin. K1's
bands stand in ``flow/compact_settings.tcl`` and K2 was not continued.
K2 was run with a settings file outside the project that sourced
``flow/compact_settings.tcl`` and set ``north_band`` to 12.96 and
``south_band`` to 6.48, in the build folder ``build/compact_t1``.

4  Closure of K1
================

K1 went from synthesis to GDS in about one minute of layout time and gave
the layout below.

.. image:: ../doc/images/amo_compact_routed.png

Its floorplan check passed 19 of 19 items, among them the area goal
(28,867 um2 against 28,872), the die aspect (1.511), the utilisation at
the floorplan (67.48% against 68 +- 1%), the band densities (north 51.9%,
middle 54.8%, south 27.0%, channels 10.2%), the keep-outs, the nine chains
with all 8,397 scan flops and the 31 spare groups. A sign-off run without
``--record`` on K1's final database passed every check but ``record``,
which needs a recording run::

    SIGNOFF FAIL amo_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of that run and of the project's own checks are given below.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Figure
     - K1
     - Against
   * - Setup, func, SS (ps)
     - +58.0
     - ECO database +31.8 (R5)
   * - Hold, func and shift, FF (ps)
     - +2.4
     - ECO database +1.5 (R5)
   * - Power of the workload (mW)
     - 52.10
     - ECO database 51.50 (R5), +1.2%
   * - Static IR drop (%)
     - 0.83
     - released 0.62
   * - Clock skew, sign-off (ps)
     - 23.5
     - limit 80
   * - Skew over all sinks, own check, SS (ps)
     - 22.8
     - limit 80
   * - Clock latency (ps)
     - 279
     -
   * - Idle against workload power (%)
     - 7.39
     - limit 15
   * - SLVT share (%)
     - 0.29
     - limit 32
   * - Cell area, routed (um2)
     - 6,105.7
     - ECO database 6,028 (R5)
   * - Routed utilisation (%)
     - 72.1
     -
   * - DRC, LVS
     - pass, pass
     - 47,041 stock markers in 13 rules not judged

Every chain shifted in the scan shift check, no control output was unknown
after reset in the synthesized and routed netlists, the bench figures
gave an update every 2.0 cycles and a read merge of 4 cycles, and the
project's equivalence check proved the routed netlist equal to the RTL in
11 s. The rebuild after the band limits were written into the settings
gave the same placed and final DEFs, byte for byte.

5  What was not run
===================

Only two band arrangements were laid out. Aspects above 1.5:1 were not
tried, since they shorten the bands that bind, and the goal left no room
for a larger die. Run K1's sign-off is not the release run: that is run
C6, which rebuilds every level from a clean checkout.
