.. ----------------------------------------------------------------------
.. fast_first_placement.rst  First synthesis and placement of the grade
.. ----------------------------------------------------------------------

=================================================
Run F1: first synthesis and placement at 1.0 ns
=================================================

1  Purpose
==========

Run F1 takes the ECO's RTL, unchanged, through synthesis at 1.0 ns with the
grade's own constraints (``constraints/amo_fast_func.sdc``) and without the
850 MHz run's operator choices, then through the layout flow on the released
floorplan to the clock tree. It shows which paths the grade must change and
which it can leave to synthesis and layout. Figures are at SS, 0.63 V,
100 C, functional mode, with 5% OCV and 35 ps setup uncertainty. Timing
through the macros rests on their typical-only view derated by 10%, so it is
an estimate.

2  Synthesis
============

Synthesis built each lane's 65-bit sum "for speed" instead of the ripple
chain of the 850 MHz run, and estimated the clock as met with 2 ps to spare.
The table below compares the cell counts with the ECO's synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Figure
     - ECO at 1.176 ns
     - Grade at 1.0 ns (F1)
   * - Cells
     - 31,084
     - 31,456
   * - Flops
     - 8,335
     - 8,335
   * - Cell area (um2)
     - 4,811.4
     - 4,835.0
   * - SLVT share
     - 2.9%
     - 5.4%

The grade costs 24 um2 of cells at synthesis. In the released core of
35,251.5 um2 with 14,045 um2 of macros (LEF area), the utilisation at the
floorplan reads 53.95% (cells, taps and macros, by the floorplan check), and
57.0% after placement and repair.

3  Endpoints by unit
====================

The table below counts setup endpoints under 100 ps of slack, by unit and
kind of endpoint, after detailed placement (ideal clocks) and after the
clock tree (propagated clocks, placement parasitics).

.. list-table::
   :header-rows: 1
   :widths: 28 14 10 10 10 10

   * - Unit and endpoint
     - Stage
     - < -50
     - -50 to 0
     - 0 to 50
     - 50 to 100
   * - column registers
     - place / cts
     - 0 / 0
     - 0 / 0
     - 16 / 50
     - 756 / 919
   * - north slice registers
     - place / cts
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 18
   * - data macro pins
     - place / cts
     - 1 / 0
     - 3 / 2
     - 10 / 12
     - 2 / 2
   * - data macro clock gates
     - place / cts
     - 0 / 0
     - 0 / 5
     - 0 / 11
     - 5 / 0
   * - column branch gates
     - place / cts
     - 0 / 8
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - home-line clock gates
     - place / cts
     - 0 / 0
     - 0 / 16
     - 0 / 0
     - 0 / 0
   * - control and intake gates
     - place / cts
     - 0 / 0
     - 0 / 1
     - 0 / 2
     - 1 / 1
   * - tag macro pins
     - place / cts
     - 0 / 0
     - 0 / 0
     - 32 / 39
     - 47 / 43
   * - check macro pins
     - place / cts
     - 0 / 0
     - 0 / 0
     - 0 / 2
     - 18 / 43
   * - race, intake and eviction registers
     - place / cts
     - 0 / 0
     - 0 / 0
     - 0 / 5
     - 19 / 12
   * - output ports
     - place / cts
     - 0 / 0
     - 0 / 0
     - 2 / 3
     - 1 / 15

4  Worst path of each kind
==========================

The worst path of each kind, from ``scripts/path_classes.tcl`` on both
stages, is listed below with the kind of its real endpoint.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 14 32

   * - Kind
     - Place (ps)
     - CTS (ps)
     - Endpoint
     - Path after the tree
   * - tag macro to data macro enable
     - -61.6
     - -13.4
     - macro pin
     - ``u_tag_way1`` to ``g_word[0].u_data_way0`` ``ce_in``
   * - tag macro to clock-gate enable
     - +79.7
     - -22.6
     - clock gate
     - ``u_tag_way1`` to ``g_word[0].u_gate_data_way0``
   * - tag macro to tag macro inputs
     - +39.8
     - +39.5
     - macro pin
     - ``u_tag_way1`` to its own ``wd_in``
   * - lane combine
     - +25.6
     - +10.8
     - register
     - ``lane_merge`` to ``result_word[63]``, column 6
   * - forwarding loop (address and way match)
     - +147.4
     - +132.7
     - register
     - tag macro to ``u_race.b_match``
   * - macro read and decode
     - +60.8
     - +43.7
     - register
     - check macro to ``double_error``, column 0
   * - south inputs
     - +134.9
     - +115.9
     - register
     - ``south_req_valid`` to the intake count
   * - south inputs to a gate
     - +314.7
     - +128.0
     - clock gate
     - ``south_req_valid`` to ``u_gate_intake``
   * - north inputs to a register
     - +53.1
     - +23.0
     - register
     - ``north_probe_valid`` to ``probe_ahead``
   * - north inputs to a gate
     - +152.5
     - -82.1
     - clock gate
     - ``north_home_valid`` to ``g_word[7].u_gate_column``
   * - south outputs
     - +121.8
     - +56.7
     - port
     - timed reset to ``south_rsp_valid``
   * - north outputs
     - +31.4
     - +36.8
     - port
     - ``probe_ready`` to ``north_probe_ready``
   * - APB crossing
     - +277.8
     - +280.6
     - register
     - held command to its first synchroniser stage

After the tree the placed design misses by 77.7 ps (TNS -1,154.6 ps), and the
route stage refused to start detailed routing with setup 42.6 ps short on
the global routes. The worst path at placement shows where the time goes::

    u_tag_way1.u_ram/rd_out[23]        239.8   macro clock to output
    XOR2 x5 (tag parity)               406 -> 482
    OR3, AO331, AO32, XOR2, AO221      515 -> 666   hit, combine, evict
    OR3, AO331, AO32                   705 -> 811   read mask and way
    three buffers over about 120 um    811 -> 972
    g_word[0].u_data_way0 ce_in        976.6 arrives, 915.0 required

5  Decisions
============

Three classes need RTL changes, each kept inside the released schedule.

- The tag lookup reaches the data and check macros' enables and their clock
  gates (-22.6 ps, worse at the far ends of the row, G1). The grade reads
  every data and check macro of both ways in each slot, so that their
  enables come from the slot state alone (change C1).
- ``north_home_valid`` drives the column branch gates, the control gate and
  the home-line gates (-82.1 ps, G2). Those gates are enabled instead while
  an entry awaits its home line, and the home-line registers hold through a
  multiplexer (change C2).
- ``north_probe_valid`` drives the intake branch gate and the probe gate.
  The probe slot moves to the ungated clock and its address loads while the
  slot is free (change C3).

Change C2 as landed has no hold multiplexer (design review S2). The
home-line gate of an entry closes at the edge at which its line arrives,
and the register follows the pins only while nothing reads it
(Insolation-AMO Specification, section 13.3).

The lane combine passes at +10.8 ps with synthesis's own fast adder, and is
left to synthesis and layout until routing shows its margin. The tag
macros' own write enables (+39.5 ps) stay exact.

6  Not checked
==============

Routing, hold, power and the testbench on the placed netlist were not run in
F1. The twelve bench runs passed on the ECO RTL at 1.0 ns in sign-off's
simulator (``signoff run --only lock,design,bench``).
