.. ----------------------------------------------------------------------
.. first_placement.rst  First placement on the designed floorplan
.. ----------------------------------------------------------------------

==========================
Run P1: first placement
==========================

1  Purpose
==========

The first run of the layout flow on the designed floorplan checks that the
outline, macro rows, pin placement and scan stitching hold, and that the
slow-corner setup slack after detailed placement is within 5% of the
period (no worse than -59 ps).

2  Results
==========

The run took about 16 s from floorplan to detailed placement, synthesis
excluded. The main figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Core (um)
     - 237.384 x 148.500
   * - Utilisation at the floorplan
     - 53.8% (standard cells, taps and macros over the core)
   * - Worst setup slack, SS, func (ps)
     - +31.7
   * - Total negative slack (ps)
     - 0
   * - Hold slack with ideal clocks (ps)
     - -7.2 (information only)
   * - Scan chains
     - 8 of 1,022 to 1,023 flops on core_clk, 1 of 89 on apb_pclk
   * - Cells after repair
     - 38,345 including 4,750 taps

The worst paths run from the way 1 tag macro through the tag compare to the
chip enables of the data macros at the ends of the row (D0, D1, D6, D7).
The report shows::

    Startpoint: u_tag_way1.u_ram
    Endpoint: g_word[1].u_data_way0.u_ram
                                  31.7   slack (MET)

This is the path that the specification budgets at about 650 ps, and it is
the first to watch after the clock tree, since the far macros add wire.

3  Not checked
==============

Clocks are ideal and the tree is not built, so hold and skew are not
judged. Global routing was run once outside the flow as an estimate (no
overflow, 19.4% usage) and is not part of this record's figures.
