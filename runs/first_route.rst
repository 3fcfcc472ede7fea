.. ----------------------------------------------------------------------
.. first_route.rst  Clock tree, routing and the first layout checks
.. ----------------------------------------------------------------------

==============================================
Runs L1 to L4: clock tree, routing, hand-off
==============================================

1  Purpose
==========

These runs take the scan-stitched placement through the clock tree, global
and detailed routing, fill and the hand-off views, and hold each routed
layout to sign-off's layout groups (slack, electrical, clocks, placement,
routing, macros, grid and antenna). Power, IR drop, DRC and LVS were not run
in them.

2  Clock structure
==================

The netlist holds 11 branch gates on ``core_clk`` (one for each word column,
the control, the intake and the macro group) and 152 leaf gates below them,
with 107 registers on the clock port itself. Global placement had put all
branch gates and most macro leaf gates at the centre, next to their enable
logic, so that gated nets crossed the block. The clock tree stage moves each
leaf gate to the middle of its registers or beside its macro's clock pin, and
each branch gate to the middle of its leaf gates, which puts the word
branches in their columns of the middle band. The tree builder then runs
from the south-centre port out to the branch gates.

The tree was built with LVT buffers only and a skew bound of 40 ps, and
without regard to data paths, so that no skew is taken on purpose. Each
macro clock pin is the only sink of its own leaf gate, and the builder
balances it with the registers. The figures of the last run (L4) are given
below, estimated at the clock tree stage and extracted after routing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Tree (estimate)
     - Routed (extracted)
   * - Clock buffers, core and APB
     - 600 and 8
     - 600 and 8
   * - Latency at SS, registers (ps)
     - 269 to 291
     - 255 to 277
   * - Macro clock pins at SS (ps)
     - 276 to 290
     - 260 to 277
   * - Skew over all sinks, SS (ps)
     - 22.7
     - 21.9
   * - Skew over all sinks, FF (ps)
     - 16.5
     - 15.2

The macro pins lie inside the register spread at both corners, so the
specification's 80 ps holds with macros included (``make check-skew``). The
builder balances insertion delay, not levels. Below the leaf gates the
register groups of 64 have two buffer levels and the macros and the small
groups one, and the difference (52 to 110 ps below a gate at SS) is taken up
above the gates (``build/cts/clock_gates.rpt``). A try that put a delay
buffer under each small group first was dropped, because the builder removed
some of them and the skew rose from 15 to 23 ps.

Before hold repair, 13 of the 1,500 macro inputs missed hold at the fast
corner, the worst by 3.0 ps, all of them write data from the result
registers beside the macros. Hold repair then added 1,398 cells at the
clock tree stage, 1,565 on the global routes and 1,529 in the routed repair
round of L4.

3  Results by run
=================

The runs differ only in the fixes that each sign-off check asked for. The
sign-off figures are given below, with slack from sign-off's own
extraction.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Figure
     - L1
     - L2
     - L3
     - L4
   * - Setup slack, func, SS (ps)
     - +55.8
     - +66.3
     - +70.2
     - +70.1
   * - Hold slack, both modes, FF (ps)
     - +9.5
     - +9.5
     - +2.6
     - +11.1
   * - Setup slack, shift, SS (ps)
     - +399
     - +396
     - +397
     - +397
   * - Clock skew, registers (ps)
     - 20.8
     - 22.9
     - 22.4
     - 22.3
   * - Port registers from the mean (ps)
     - 10.2
     - 12.3
     - 12.3
     - 12.2
   * - Clock pin slew, TT (ps)
     - 28.0
     - 30.2
     - 30.3
     - 30.3
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Cells, no fill or taps
     - 38,447
     - 38,973
     - 38,825
     - 40,354
   * - Utilisation (%)
     - 57.6
     - 57.6
     - 57.6
     - 58.0
   * - Failing check
     - electrical
     - electrical
     - none
     - none

L1 failed ``port_buffers``: 71 ports met logic with no buffer between,
among them ``apb_paddr[0]``. The detailed placement now runs
``buffer_ports`` ahead of its repair.

L2 passed that item but failed ``slew`` in both modes at SS: 29 pins on the
``scan_en`` network were over the 320 ps limit, the worst
``g_word[2].u_gate_column.u_icg/SE`` at 386 ps. Moving the clock gates had
stretched their test-enable wires, and ``repair_design`` passes the nets of
ports under case analysis by. The clock tree and global route stages now
lift the case on ``scan_en`` and ``test_mode`` for ``repair_design`` and
read the constraints again after it.

4  Hold margin after routing
============================

L3 passed all eight groups, but with 2.6 ps of hold at the fast corner, on
the north home-line inputs::

    hold/func/FF  0.002621 ns  north_home_line[151] to
                  g_word[2].u_column_north.g_home[0].word[23]$_SDFF_PP0_/D

Hold had been repaired to 8 ps on the global routes. The input budgets count
from a register picked near the mean clock arrival, and with extracted wires
the pick moved by a few ps, taking the port paths with it. The routed timing
stage now reads the constraints again after the extraction, and runs a
repair round when hold slack is under 5 ps. In L4 the round started from
3.2 ps, added 1,529 hold buffers and resized 349 cells to bring every end to
the 8 ps margin, routed 3,581 nets again and ended with no violation, in
13 s. Sign-off then read 11.1 ps.

The routed netlist of L4 was proved equal to the RTL
(``make equivalence-final``, 13 s), after the repairs had rebuilt about 100
cones of logic. SLVT cells are 102 of 40,354 (0.3%), all from synthesis.

5  Flow times
=============

Each stage runs on four threads. The times of L4 are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Wall time (s)
   * - Clock tree, repair and legal placement
     - 12 to 17
   * - Global route, repair, detailed route, fill
     - 27 to 32
   * - Routed timing and repair round
     - 13
   * - Final database, DEF, netlist, abstract
     - 3
   * - GDS merge
     - 10
   * - Three timing views, one session each
     - 15

Sign-off's eight layout groups took 11 to 14 minutes a run, most of it in
the clocks group.

6  Not checked
==============

Power, IR drop, DRC and LVS were not run: the workload of the testbench is
not finished. An estimate in the router, with an input activity of 0.2 and
2.8 mW for each macro (111 mW in all), gave 1.15% of static drop on VDD and
1.07% on VSS, fed from the bump points that ``signoff/amo.toml`` lists.
The repair round after routing was run once with a hold target of 20 ps to
try it; it added 4,675 hold buffers, routed 10,025 nets again and ended with
no violation, and was not kept.
