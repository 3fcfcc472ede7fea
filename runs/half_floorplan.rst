.. ----------------------------------------------------------------------
.. half_floorplan.rst  Floorplan trials and closure of the half derivative
.. ----------------------------------------------------------------------

==================================================================
Runs N1 to N3: floorplan and closure of the half derivative
==================================================================

1  Purpose
==========

Runs N1 to N3 take the metal revision's RTL with 128 sets through
synthesis at 1.176 ns and the layout flow in three outlines of one width,
206.658 um of core, and three heights. They find how much margin the area
goal of 20,932 um2 leaves. Figures are at SS, 0.63 V, 100 C, functional
mode, with 5% OCV and 35 ps setup uncertainty. Timing through the macros
rests on their typical-only view derated by 10%, and power and IR drop on
the fixed macro figure of the limits, so those figures are estimates.
Every run used eight threads for synthesis, N1 eight for layout and N2
and N3 four.

2  Synthesis
============

Synthesis of the patched RTL at 1.176 ns estimated the clock as met with
5 ps to spare. It has 489 cells and 132 registers fewer than the compact
derivative, the 128 replacement bits and one bit of each held set and
counter among them, as the table below shows. The same RTL with 256 sets
gives the compact derivative's netlist figures exactly (31,049 cells and
an area of 18,565.1 um2 in the tool's estimate), and it is proved equal to
the metal revision's RTL (``make half-same-256``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Compact derivative (K1)
     - Half derivative (N1)
   * - Cells
     - 31,029
     - 30,540
   * - Flops
     - 8,339
     - 8,207
   * - Standard-cell area (um2)
     - 4,805.7
     - 4,720.9
   * - SLVT cells
     - 3.5%
     - 2.9%

3  Outlines
===========

The core width is the compact derivative's, since the ten macro columns
and five channels set it. The height holds the north band of 8.64 um, the
south band of 2.16 um before rounding, the two half-height macro rows and
the middle band. Because each macro row's bottom is rounded to the 2.16 um
grid, the middle band moves in steps of 2.16 um, and three heights were
tried, one step apart. Each trial ran with a settings file outside the
project that sourced ``flow/half_settings.tcl`` and named an outline file
of its own, in the build folders ``build/half_t2`` and ``build/half_t3``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - N1 (kept)
     - N2
     - N3
   * - Core height (um)
     - 96.120
     - 94.500
     - 92.340
   * - Middle band (um)
     - 41.04
     - 38.88
     - 36.72
   * - North, south band (um)
     - 8.64, 3.24
     - 9.18, 3.24
     - 9.18, 3.24
   * - Die (um2), share of released
     - 20,522.6, 56.9%
     - 20,184.3, 55.9%
     - 19,733.3, 54.7%
   * - Die aspect
     - 2.125
     - 2.160
     - 2.210
   * - Utilisation at the floorplan
     - 60.55%
     - 61.58%
     - 63.02%
   * - Placed density, north, middle, south, channels
     - 48.3, 53.6, 26.7, 12.5%
     - 48.4, 54.8, 30.1, 16.6%
     - 51.9, 55.9, 35.1, 20.0%
   * - Setup, global placement (ps)
     - +73.3
     - +93.6
     - +70.8
   * - Setup, detailed placement (ps)
     - +82.6
     - +89.0
     - +69.9
   * - Global route overflow
     - 0
     - 0
     - 1, middle band
   * - Setup, global route estimate (ps)
     - +3.2
     - -1.5
     - +6.2
   * - Setup, extracted after detailed route (ps)
     - +49.8
     - +25.5
     - +34.5
   * - Setup and hold, after the routed repair (ps)
     - +55.9, +3.9
     - +48.2, +4.2
     - +45.9, +4.1
   * - Router violations
     - 0
     - 0
     - 0
   * - Floorplan check
     - 19 of 19
     - spare grid and utilisation fail
     - aspect and utilisation fail

The global route's report by band (``build/half/route/congestion_bands.rpt``)
gives the routing use and the cell density of each band. As the middle
band shrinks, its routing use rises only from 60.5% to 61.5%, but the
placer moves its overflow of cells into the south band and the channels,
whose density rises from 15.1% to 22.4%, close to the 25% that the
channels keep for the macro-input hold cells. N3 overflowed once in the
middle band::

    N1        capacity    usage  use %  overflow  free um2  cells %
    north       421160   196632   46.7         0      1786     49.1
    middle     1896680  1147261   60.5         0      8481     55.3
    south       157935    69762   44.2         0       670     26.0
    channels    395539   202517   51.2         0      1705     15.1

    N3        capacity    usage  use %  overflow  free um2  cells %
    north       421525   203872   48.4         0      1897     52.9
    middle     1712240  1053099   61.5         1      7588     57.6
    south       157935    72568   45.9         0       670     34.8
    channels    395549   210836   53.3         0      1705     22.4

N2 routed with no overflow, but its placement legalised a spare flop of
the middle band 8.9 um from its group's grid point, over the field's limit
of 6.0 um, and its setup slack after detailed routing was half of N1's.
The utilisation items of N2 and N3 fail only because the check holds the
kept outline's 60.5 +- 1%, and N3's aspect item because its core is
2.238:1 against a target of 2.1:1. N1 keeps every band well inside its
limit and the widest timing margin inside the goal, so its outline stands
in ``flow/half_outline.tcl``, and N2 and N3 were not continued.

4  Closure of N1
================

N1 went from synthesis to GDS in about one minute of layout time and gave
the layout below.

.. image:: ../doc/images/amo_half_routed.png

Its floorplan check passed 19 of 19 items, among them the area goal
(20,522.6 um2 against 20,932), the die aspect (2.125), the utilisation at
the floorplan (60.55% against 60.5 +- 1%), the band densities, the
keep-outs, the nine chains with all 8,265 scan flops and the 31 spare
groups. It refused the bad case, a copy of the placement whose north band
takes 6,000 cells of the middle band (86.3% against 65%). The first
sign-off run judged the bench while the bench patch was still being
written and failed gate simulation on the old start-up check; the
second, with ``--record``, passed::

    SIGNOFF PASS amo_half: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of that run and of the project's own checks are given below.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Figure
     - N1
     - Against
   * - Setup, func and shift, SS (ps)
     - +63.1, +404.0
     - compact derivative +58.0, +376.8 (R6)
   * - Hold, func and shift, FF (ps)
     - +3.1
     - compact derivative +2.4 (R6)
   * - Power of the workload (mW)
     - 54.79, of which macros 45.53
     - compact derivative 52.10 (R6)
   * - Static IR drop, VDD and VSS (%)
     - 1.16, 1.12
     - compact derivative 0.83
   * - Clock skew, sign-off (ps)
     - 21.6
     - limit 80
   * - Skew over all sinks, own check, SS and FF (ps)
     - 23.1, 16.4
     - limit 80
   * - Clock latency (ps)
     - 238
     - compact derivative 279
   * - Port registers from the mean arrival (ps)
     - 11.3
     - 58.8
   * - Clock-pin slew at TT (ps)
     - 30.9
     - 60
   * - Idle against workload power (%)
     - 6.16
     - limit 15
   * - SLVT share (%)
     - 0.20
     - limit 32
   * - Cells, placed and routed
     - 36,863
     - compact derivative 37,656
   * - Cell area, routed (um2)
     - 5,938.1
     - compact derivative 6,105.7
   * - Routed utilisation (%)
     - 66.7
     -
   * - Coverage, lines and branches
     - 99.4%, 99.2%
     - 90%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 85%, 70%
   * - DRC, LVS
     - pass, pass
     - 33,788 stock markers not judged

The workload's power is 5.2% above the compact derivative's. With half the
sets, the bench's workload run, which is the same stream of 2,151 updates
at both set counts, evicts 1,310 lines against 924 at 256 sets (the
patched bench on the metal revision's RTL), and every eviction reads a
whole line from the macros. The macros' energy per access is the same in
both Liberty views. IR drop rises from 0.83% to 1.16%: each macro draws the
same 1.2 mW through 28 supply stripes a rail instead of 56, and the die
has two rows of bump pads instead of three. Both stay far inside their
limits.

Every chain shifted in the scan shift check (8 chains of 1,022 flops and
the APB chain of 89), no control output was unknown after reset in the
RTL, the synthesized and the routed netlists, the bench figures gave an
update every 2.0 cycles and a read merge of 4 cycles on the routed
netlist, the project's equivalence check proved the routed netlist equal
to the RTL in 10 s, and the views check passed 21 of 21 items.

Sign-off's ``rtl`` check proved 7,671 of 8,270 registers' next states and
1,350 of 1,480 macro inputs, and the rest over 64 random runs of 20,000
cycles with no difference. As in the other databases, those are parity
trees of the SEC-DED and tag-parity logic. The project's equivalence check
proves the routed netlist in full.

5  What was not run
===================

Only one width was laid out, the compact derivative's, since a narrower
core narrows the channels below the 276 pin nets' need (Insolation-AMO
Specification, section 16.3). N2 and N3 were not taken through sign-off or
the own checks. ``make half-bench-bad`` runs the bench's directed run on
three bad copies of the tag unit, each of which it refuses: the tag slice
left at the 256-set position, an exact compare that leaves out tag bit 0,
and a tag word that drops the 35th tag bit. Only the directed run is
taken, to keep CI short. Run N1's sign-off is not the release run: that
is run C7, which rebuilds every level from a clean checkout.
