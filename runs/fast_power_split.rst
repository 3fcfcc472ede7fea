.. ----------------------------------------------------------------------
.. fast_power_split.rst  Where the grade's workload and idle power goes
.. ----------------------------------------------------------------------

============================================================
Run F3: power of the 1.0 GHz grade and the exact enable path
============================================================

1  Purpose
==========

The grade of release 1.1 reads the data and check macros of both ways at
the lookup edge, where the ECO's RTL reads only the looked-up way. Run F3
splits the grade's workload and idle power into macros, clock tree,
registers and combinational logic, counts the clock edges that reach the
macros in each kind of slot, and sets the grade against the ECO's RTL run
at 1.0 ns, before the grade goes back to exact reads. It also times the
exact enable of the ECO's RTL after the clock tree (section 6). The grade's database
is ``build/fast/final``, whose DEF is that of runs F2 and C3 (MD5
``e5f76e8e...``). Power is at the typical corner, functional mode, on the
run ``test=workload,seed=1`` from 600.2 to 4,600.2 ns, and on the run
``test=idle,seed=3`` from 322.2 to 3,322.2 ns. Every macro figure rests on
the typical-only SRAM view and the fixed figure of the limits, and is an
estimate.

2  Method
=========

Sign-off's power run of the C3 database is kept in
``build/records/c3_fast_signoff``. Its ``power/instances.tsv`` holds the
timer's internal, switching and leakage power of each instance, and
``power/clocks.log`` the timer's clock and sequential cells. Sign-off then
adds ``power.macro_mw`` of the limits (1.412 mW for ``fakeram_256x64``) to
each of the 20 macro instances. The fixed figure thus enters ``power_mw``
and ``macro_power_mw`` (28.240 mW in all), but not the internal,
switching or leakage power, nor ``instances.tsv``. The instances add up to
39.974 mW, and with the fixed figure to the report's 68.2135 mW.

``scripts/power_split`` groups those instance powers. A cell reached from
``core_clk`` or ``apb_pclk`` through buffers and clock gates is a clock
cell, and counts with its nearest clock gate above it, or with the root.
Flops count by instance-name prefix. A gate of the logic counts with the
nearest flop, clock gate or macro that it drives, as in the cell budget
(Insolation-AMO Specification, section 10.3), without that section's rule
for the lanes, so the lane adders fall to the lane result and merge result
registers that they feed. The clock and sequential cells found in the
netlist are exactly those of sign-off's ``clocks.log``, and the split
gives every power figure of the report to within 0.0001 mW.

For the idle split, and for the ECO's RTL, the script calls
``scripts/power_ratio``, the project's own idle check, for the idle and
workload SAIF files of the routed netlist, and ``scripts/power_split.tcl``,
which sources ``scripts/cell_power.tcl`` and writes the power of each
instance. This route reads the flow's SPEF and the whole SDC, and gives
10.418 mW for the grade's standard cells in the workload, 1.3% above
sign-off's 10.286 mW, which extracts its own parasitics and takes only the
ports' drivers and loads from the SDC. The ECO's RTL is taken on the ECO database
(``build/eco/final``, laid out at 850 MHz), its bench runs at
``+period_ns=1.0`` and its power with ``constraints/amo_fast_func.sdc``.

``scripts/macro_edges`` runs the bench's workload on the RTL of a design
file, with the monitor ``scripts/macro_edges_tb.sv`` beside ``amo_tb``. At
each rising edge of ``core_clk`` it records the edges seen at the 20 macro
clock pins, the enables of their clock gates and of the branch gates above
them, and the slot in ``u_race.t0``, classified from ``a_read``,
``a_probe``, ``lookup_hit``, ``lookup_combine``, ``lookup_allocate``,
``lookup_evict`` and the looked-up way's operator. It fails if an edge
differs from its gate enables, if a slot has no known kind, or if the
bench fails. Note that the data gates stand below the column branch gates
``g_word[*].u_gate_column``, and the check and tag gates below
``u_gate_macros``.

All of it runs as ``make fast-power-split`` in about 3 minutes, and leaves
its logs in ``build/power_split/``. The rule compares with the sign-off
folder named by ``POWER_RECORD`` (by default ``build/signoff/amo_fast``).
For this record that was a copy of sign-off's folder of release 1.1's
grade, taken before the grade was rebuilt, and the grade's build was that
of release 1.1 (commit ``6bd5a6f``).

3  Power of the grade
=====================

The table below gives the grade's power by group, in mW. The workload
column is sign-off's run of the C3 database, and the idle column run F3.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - Workload (C3)
     - Idle (F3)
   * - Macros, fixed (20 x 1.412 mW)
     - 28.240
     - 28.240
   * - Macros, activity
     - 29.688
     - 2.578
   * - Clock tree
     - 2.087
     - 0.257
   * - Registers
     - 2.905
     - 0.213
   * - Combinational logic
     - 5.294
     - 0.014
   * - Standard cells
     - 10.286
     - 0.484
   * - Total
     - 68.214
     - 31.302

The split reproduces the report of the kept run as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure of ``report.json``
     - Report (mW)
     - Split (mW)
   * - ``power_mw``
     - 68.2135
     - 68.2135
   * - ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``
     - 31.9130, 5.4662, 2.5943
     - 31.9130, 5.4662, 2.5943
   * - ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``
     - 2.0867, 2.9053, 5.2940
     - 2.0867, 2.9053, 5.2940
   * - ``macro_power_mw``
     - 57.9276
     - 57.9276

3.1  Macros
-----------

The macros' power by kind in the workload is given below, from sign-off's
instance powers. In the idle run no clock edge reaches a macro, and each
draws its 128.9 uW of leakage only.

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 14 14 16 14

   * - Macros
     - Count
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Activity (mW)
     - Fixed (mW)
   * - Data
     - 16
     - 18.999
     - 0.371
     - 2.062
     - 21.433
     - 22.592
   * - Check
     - 2
     - 4.074
     - 0.057
     - 0.258
     - 4.389
     - 2.824
   * - Tag
     - 2
     - 3.594
     - 0.014
     - 0.258
     - 3.866
     - 2.824
   * - All
     - 20
     - 26.667
     - 0.442
     - 2.578
     - 29.688
     - 28.240

3.2  Clock tree
---------------

The clock tree's power by gate group is given below. Each row holds the
clock gates of the group and the buffers between them and the next gates
or sinks below. The flops below a gate are counted in section 3.3.

.. list-table::
   :header-rows: 1
   :widths: 46 8 10 18 18

   * - Gate group
     - Gates
     - Buffers
     - Workload (mW)
     - Idle (mW)
   * - ``core_clk`` root and trunk
     - 0
     - 33
     - 0.213
     - 0.213
   * - ``u_gate_control``
     - 1
     - 16
     - 0.130
     - 0.000
   * - ``u_gate_intake``
     - 1
     - 5
     - 0.026
     - 0.000
   * - ``u_gate_macros``
     - 1
     - 1
     - 0.021
     - 0.000
   * - ``g_word[*].u_gate_column``
     - 8
     - 48
     - 0.554
     - 0.003
   * - ``u_race.u_gate_stage_a``, ``_b``, ``_write``
     - 3
     - 16
     - 0.109
     - 0.000
   * - ``g_word[*].u_gate_data_way0``, ``_way1``
     - 16
     - 16
     - 0.153
     - 0.000
   * - ``u_gate_check_way0``, ``_way1``
     - 2
     - 2
     - 0.032
     - 0.000
   * - ``u_gate_tag_way0``, ``_way1``
     - 2
     - 2
     - 0.028
     - 0.000
   * - ``g_word[*].u_column_north.g_home[*].u_gate_home``
     - 16
     - 64
     - 0.007
     - 0.000
   * - ``g_word[*].u_column.g_snapshot[*].u_gate_snapshot``
     - 16
     - 69
     - 0.007
     - 0.000
   * - ``g_word[*].u_column.u_gate_word``, ``u_gate_check``
     - 16
     - 42
     - 0.133
     - 0.000
   * - ``g_word[*].u_column.u_gate_write``
     - 8
     - 37
     - 0.153
     - 0.000
   * - ``g_word[*].u_column.u_gate_lane``, ``u_gate_presel``
     - 16
     - 40
     - 0.063
     - 0.000
   * - ``g_word[*].u_column.u_gate_result``
     - 8
     - 32
     - 0.120
     - 0.000
   * - ``g_word[*].u_column.u_gate_merge``, ``u_gate_response``
     - 16
     - 64
     - 0.007
     - 0.000
   * - ``g_word[*].u_column_north.g_evict[*].u_gate_evict``
     - 16
     - 65
     - 0.091
     - 0.000
   * - ``g_word[*].u_column_north.u_gate_outbound``, ``u_evict.u_gate_message``
     - 9
     - 33
     - 0.088
     - 0.000
   * - ``u_evict.g_fifo[*].u_gate_fifo``
     - 4
     - 16
     - 0.013
     - 0.000
   * - ``u_intake.g_entry[*].u_gate_entry``
     - 2
     - 12
     - 0.037
     - 0.000
   * - ``u_intake.u_gate_probe``
     - 1
     - 1
     - 0.021
     - 0.022
   * - ``u_tag.u_gate_nru``
     - 1
     - 7
     - 0.066
     - 0.000
   * - ``apb_pclk`` tree
     - 0
     - 9
     - 0.014
     - 0.014
   * - Total
     - 163
     - 630
     - 2.087
     - 0.257

Taken whole, with the clock cells and the flops below each top gate, the
subtrees draw the power below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Subtree, clock cells and flops
     - Workload (mW)
     - Idle (mW)
   * - ``core_clk`` root, with the flops on the ungated clock
     - 0.348
     - 0.350
   * - ``u_gate_control``
     - 0.927
     - 0.001
   * - ``u_gate_intake``
     - 0.198
     - 0.001
   * - ``u_gate_macros``, without the macros
     - 0.081
     - 0.000
   * - ``g_word[*].u_gate_column``, without the macros
     - 3.330
     - 0.009
   * - ``u_intake.u_gate_probe``
     - 0.072
     - 0.075
   * - ``apb_pclk`` tree and its flops
     - 0.036
     - 0.035

3.3  Registers
--------------

The flops' power by unit is given below. The internal power of a flop
includes that of its clock pin, which the timer does not give apart.

.. list-table::
   :header-rows: 1
   :widths: 52 8 16 16

   * - Unit, by instance-name prefix
     - Flops
     - Workload (mW)
     - Idle (mW)
   * - Probe slot (``u_intake.probe_*``)
     - 46
     - 0.056
     - 0.058
   * - Intake entries and pointers (``u_intake``)
     - 243
     - 0.136
     - 0.000
   * - Tag lookup and not-recently-used bits (``u_tag``)
     - 279
     - 0.179
     - 0.000
   * - Race slot stages ``t0`` to ``t3``, ``a_``, ``b_``, ``w_`` (``u_race``)
     - 310
     - 0.303
     - 0.000
   * - Race merge, snapshot and response control (``u_race``)
     - 46
     - 0.056
     - 0.000
   * - Snapshot words (``u_column.g_snapshot``)
     - 1,040
     - 0.058
     - 0.000
   * - Home-line registers (``u_column_north.g_home``)
     - 1,024
     - 0.000
     - 0.000
   * - Corrected words and check fields (``u_column``)
     - 592
     - 0.358
     - 0.000
   * - Write registers (``u_column.write_*``)
     - 576
     - 0.417
     - 0.000
   * - Lane feed and preselected words (``u_column.lane_*``, ``presel_*``)
     - 608
     - 0.087
     - 0.000
   * - Lane results (``u_column.result_word``)
     - 512
     - 0.438
     - 0.000
   * - Merge results and south response (``u_column``)
     - 1,040
     - 0.077
     - 0.000
   * - Eviction entries (``u_column_north.g_evict``)
     - 1,040
     - 0.278
     - 0.000
   * - Outbound line and header (``outbound_*``, ``u_evict.north_msg_*``)
     - 569
     - 0.263
     - 0.000
   * - Outbound FIFO, credits and pointers (``u_evict``)
     - 215
     - 0.050
     - 0.001
   * - APB, synchronisers and resets (``u_apb``)
     - 197
     - 0.151
     - 0.151
   * - Total
     - 8,337
     - 2.905
     - 0.213

3.4  Combinational logic
------------------------

The gates' power by the unit that they feed is given below.

.. list-table::
   :header-rows: 1
   :widths: 60 18 18

   * - Unit fed
     - Workload (mW)
     - Idle (mW)
   * - Lane results, with most of the lane adders
     - 1.840
     - 0.006
   * - Macro inputs (address, write data, enables and their hold buffers)
     - 1.042
     - 0.000
   * - Corrected words and check fields (decoders)
     - 0.631
     - 0.003
   * - Merge results and south response
     - 0.542
     - 0.002
   * - Outbound line and header
     - 0.330
     - 0.000
   * - Race slot stages
     - 0.210
     - 0.000
   * - Write registers
     - 0.196
     - 0.000
   * - Snapshot words
     - 0.123
     - 0.000
   * - Intake entries and pointers
     - 0.092
     - 0.000
   * - Eviction entries
     - 0.090
     - 0.000
   * - Branch and macro gate enables
     - 0.074
     - 0.000
   * - Tag lookup
     - 0.051
     - 0.000
   * - Lane feed
     - 0.043
     - 0.000
   * - Outbound FIFO, probe slot, race control, home-line registers, APB
     - 0.031
     - 0.001
   * - Total
     - 5.294
     - 0.014

4  Clock edges at the macros
============================

The workload's window holds 2,000 slots in 4,000 core cycles, all of them
updates. The run's 499 probes fall outside it, and it has no read and no
home line. The edges per slot and in all are given below for the grade's
RTL and the ECO's RTL, both at a 1.0 ns period, as data, check and tag
edges. Both RTLs give the same slots. The figures per slot of reads and
probes come from the whole runs ``test=reads,seed=2`` and
``test=probes,seed=4``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 14 20 20

   * - Slot kind
     - Slots
     - Grade, per slot
     - ECO, per slot
     - Grade, in all
     - ECO, in all
   * - Update that combines
     - 721
     - 2, 2, 2
     - 1, 1, 2
     - 1,442, 1,442, 1,444
     - 721, 721, 1,444
   * - Update that allocates without eviction
     - 363
     - 2, 2, 3
     - 0, 0, 3
     - 726, 726, 1,087
     - 0, 0, 1,087
   * - Update that evicts a victim
     - 892
     - 16, 2, 3
     - 8, 1, 3
     - 14,272, 1,784, 2,676
     - 7,136, 892, 2,676
   * - Operator-change eviction
     - 24
     - 16, 2, 3
     - 8, 1, 3
     - 384, 48, 72
     - 192, 24, 72
   * - Read hit
     - 0
     - 16, 2, 2
     - 8, 1, 2
     - 0
     - 0
   * - Read miss
     - 0
     - 16, 2, 2
     - 0, 0, 2
     - 0
     - 0
   * - Probe hit
     - 0
     - 16, 2, 3
     - 8, 1, 3
     - 0
     - 0
   * - Probe miss
     - 0
     - 16, 2, 2
     - 0, 0, 2
     - 0
     - 0
   * - Write at t3
     - 2,000
     - 1 or 8, 1, 0
     - 1 or 8, 1, 0
     - 10,960, 2,000, 0
     - 10,960, 2,000, 0
   * - Total
     - 2,000
     - n/a
     - n/a
     - 27,784, 6,000, 5,279
     - 19,009, 3,637, 5,279

A write at t3 clocks one data macro after a combine and eight after an
allocation. Every edge agreed with its gate enables, and the grade's
counts equal, macro for macro, the clock-pin toggles of sign-off's
gate-level run. The grade's RTL adds 8,775 data and 2,363 check edges, and
evicting updates, 46% of the slots, bring 8,244 of these 11,138.

The Liberty gives the macro's ``clk`` pin 1.345 pJ for a rising and 1.345
pJ for a falling transition, and the timer charges both, so each edge that
a gate lets through costs 2.69 pJ. The table below converts the edges over
the 4,000 ns window and compares them with the timer's macro power, sign-off's
for the grade and run F3's for the ECO database at 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 16 16 12 14 16 16

   * - Macros
     - Grade edges
     - Edges x 2.69 pJ (mW)
     - Sign-off internal (mW)
     - Sign-off activity (mW)
     - ECO edges
     - Edges x 2.69 pJ (mW)
     - ECO internal, F3 (mW)
     - ECO activity, F3 (mW)
   * - Data
     - 27,784
     - 18.685
     - 18.999
     - 21.433
     - 19,009
     - 12.784
     - 13.079
     - 15.332
   * - Check
     - 6,000
     - 4.035
     - 4.074
     - 4.389
     - 3,637
     - 2.446
     - 2.485
     - 2.772
   * - Tag
     - 5,279
     - 3.550
     - 3.594
     - 3.866
     - 5,279
     - 3.550
     - 3.594
     - 3.865
   * - All
     - 39,063
     - 26.270
     - 26.667
     - 29.688
     - 27,925
     - 18.780
     - 19.158
     - 21.969

In the grade the clock edges account for 98.5% of the macros' internal
power, and the rest is the 0.013 pJ of each transition at the other input
pins. The 11,138 edges that the grade adds cost 7.49 mW. With the
switching of the second way's read data the grade's macros draw 7.70 mW
more, when both are taken by the route of run F3 (29.669 against
21.969 mW).

The other bench runs hold reads and probes, though neither keeps the
slots full. Over the whole reads run the macros' clock power is 12.70 mW
for the grade against 8.19 mW for the ECO's RTL, and over the whole probes
run 14.98 against 8.37 mW. A read or probe that misses costs 18 edges
(48.4 pJ) more in the grade, so a stream of them at one slot per two
cycles would add about 24 mW.

5  Grade against the ECO's RTL at 1.0 GHz
=========================================

The table below sets the grade against the ECO's RTL at 1.0 GHz. The
ECO's standard cells were measured on the ECO database, laid out at
850 MHz with its tree and repairs timed at 1.176 ns, and not on a layout
at 1.0 ns. Both F3 columns use the same route (section 2), and all macro
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 32 16 16 18 16

   * - Group (mW)
     - Grade, sign-off (C3)
     - Grade (F3)
     - ECO's RTL at 1.0 GHz (F3)
     - Grade less ECO (F3)
   * - Data macros, fixed
     - 22.592
     - 22.592
     - 22.592
     - 0.000
   * - Data macros, activity
     - 21.433
     - 21.414
     - 15.332
     - +6.082
   * - Check macros, fixed
     - 2.824
     - 2.824
     - 2.824
     - 0.000
   * - Check macros, activity
     - 4.389
     - 4.388
     - 2.772
     - +1.617
   * - Tag macros, fixed
     - 2.824
     - 2.824
     - 2.824
     - 0.000
   * - Tag macros, activity
     - 3.866
     - 3.866
     - 3.865
     - +0.001
   * - Clock tree
     - 2.087
     - 2.100
     - 1.910
     - +0.190
   * - Registers
     - 2.905
     - 2.976
     - 2.934
     - +0.041
   * - Combinational logic
     - 5.294
     - 5.342
     - 5.186
     - +0.157
   * - Standard cells
     - 10.286
     - 10.418
     - 10.030
     - +0.388
   * - Total
     - 68.214
     - 68.327
     - 60.239
     - +8.088
   * - Idle standard cells
     - n/a
     - 0.484
     - 0.347
     - +0.137
   * - Idle against workload, standard cells
     - n/a
     - 4.65%
     - 3.46%
     - n/a

The macros' activity agrees with the estimates of the Insolation-AMO
Specification, section 13.4 (29.7 mW for the grade, 22.0 mW for the ECO's
RTL scaled from 850 MHz). Of the grade's 0.388 mW more in standard cells,
the data and check gates bring 0.058 mW for the wider reads and the probe
slot 0.075 mW. The rest comes with the grade's own synthesis and tree,
which the ECO database does not share. The lanes' fast adders, for
example, draw 0.165 mW more (the lane and merge result rows together).

The changes to the north inputs are compared below, in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 14

   * - Group
     - ECO, workload
     - Grade, workload
     - ECO, idle
     - Grade, idle
   * - ``u_gate_control`` subtree
     - 0.950
     - 0.953
     - 0.001
     - 0.001
   * - ``g_word[*].u_gate_column`` subtrees, with the data gates
     - 3.271
     - 3.378
     - 0.008
     - 0.009
   * - ``g_word[*].u_gate_column`` gates and buffers
     - 0.495
     - 0.549
     - 0.003
     - 0.003
   * - Home-line gates and buffers
     - 0.006
     - 0.006
     - 0.000
     - 0.000
   * - Home-line registers
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``u_intake.u_gate_probe`` and buffer
     - 0.000
     - 0.022
     - 0.000
     - 0.022
   * - Probe slot registers (46 flops)
     - 0.005
     - 0.058
     - 0.000
     - 0.058
   * - ``u_gate_intake`` and entry gates, with buffers
     - 0.080
     - 0.064
     - 0.000
     - 0.000
   * - Intake entry registers
     - 0.141
     - 0.140
     - 0.000
     - 0.000
   * - ``core_clk`` root and trunk buffers (20 and 33)
     - 0.163
     - 0.213
     - 0.163
     - 0.213

The probe slot on the ungated clock costs 0.075 mW at every edge, idle
included, and is the largest part of the grade's 0.137 mW more idle power.
The grade's trunk has 13 more buffers and 0.050 mW more, partly for the
four flops and the gate that the probe slot adds at the root, but its
tree was built anew for 1.0 ns, so the share cannot be told apart.

The home-line change costs nothing measurable here, because no home line
arrives in either run. Neither the ECO's ``north_home_valid`` nor the
grade's ``home_wait`` then opens a gate, and the control and column
enables come to the same terms. The column subtrees' 0.107 mW more comes
from the data gates that the wider reads open (0.046 mW) and from the
rebuilt tree.

6  Exact-enable path after the tree
===================================

The exact enable of the ECO's RTL was timed on one database, so that each
lever of the recovery is credited from the same stage. The ECO's RTL was
synthesised at 1.0 ns and laid out on the released floorplan to the clock
tree (``build/base``, made by the grade's rules with no grade patch, which
repeats run F1 to the same -77.7 ps and -1,154.6 ps of TNS). The paths were
read at the slow corner with propagated clocks and placement parasitics by
``scripts/enable_path.tcl``, at a data macro's ``ce_in`` and at its clock
gate's enable. The script also times the compare alone. The stored tag,
valid and operator bits meet the slot's line and operator only in the
compare, and bit 39 of an entry feeds only the parity tree, so the cells
where the compare's outputs enter the parity bit's fanout are where the
two meet. The worst path to each endpoint through those compare outputs
is the path with the parity tree taken off.

The two endpoints are compared below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure (ps)
     - Data macro ``ce_in``
     - Data macro gate enable
   * - Required
     - 1,181.5
     - 1,135.2
   * - Arrival
     - 1,194.9
     - 1,157.8
   * - Slack
     - -13.4
     - -22.6
   * - Slack through the compare alone
     - +14.8
     - +5.6

Both worst paths start at ``u_tag_way1`` and end at column 0 of way 0,
the far end of the row. The arrivals along the worst path are given
below.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Segment
     - Arrival (ps)
     - Share (ps)
   * - Clock to the tag macro and its clock to output
     - 538.2
     - 538.2
   * - Parity tree, six XOR2 levels
     - 755.2
     - 217.0
   * - Compare alone, beside the tree
     - 727.6
     - n/a
   * - Hit, way, combine, eviction and read mask, nine cells
     - 1,058.6
     - 303.4
   * - Four inverters and a buffer to the far column
     - 1,194.9
     - 136.3

The compare settles only 27.6 ps before the parity tree, because its
34-bit equality is itself five levels deep. Taking parity off the enable
alone is therefore worth 28.2 ps on these paths, which leaves +14.8 ps at
``ce_in`` and +5.6 ps at the gate, too little to carry the routed
database. The larger share is the 303 ps from the parity result through
the encoded way, the read mask and the way decode. An enable made from
each way's own compare drops the encoded way and most of those nine cells,
and is what run F4 tries. Copies of the decode beside the macro groups
would shorten only the last 136 ps of buffering.

The changes to the north inputs of release 1.1 stay. They cost 0.075 mW
at every edge through the probe slot (section 5) and close paths that
missed by 82.1 ps in run F1.

7  Not checked
==============

The cost of the home-line change was not measured, since the two power
runs hold no read. It needs a power run of ``test=reads``, for which the
bench prints no window. The ECO's RTL was not laid out at 1.0 ns, so its
standard-cell figures are those of the 850 MHz database, and no sign-off
power run was made on it. The activity comes from runs without cell
delays, so glitch power is left out, as in sign-off. The figures of reads
and probes in section 4 are clock edges only.

Sign-off was not run again. The kept report in
``build/records/c3_fast_signoff`` ends FAIL on its ``record`` check alone
(``runs/signoff.csv has no row for amo_fast``), as run F2 did, so it is not
the report of the recording run C3 itself. Its inputs name the same grade
DEF as C3 (SHA-256 ``0ab16267...``), and its ``power_mw`` equals the row of
``amo_fast`` in ``runs/signoff.csv``.
