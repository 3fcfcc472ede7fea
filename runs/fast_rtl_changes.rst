.. ----------------------------------------------------------------------
.. fast_rtl_changes.rst  The grade's RTL changes, laid out and routed
.. ----------------------------------------------------------------------

==============================================
Run F2: the grade's RTL changes, to routing
==============================================

1  Purpose
==========

Run F1 left three classes of path short at 1.0 ns (runs/fast_first_placement.rst).
Run F2 takes the changes of the Insolation-AMO Specification, section 13.3,
through synthesis and the whole layout flow on the released floorplan, and
through the first whole sign-off of ``signoff/amo_fast.toml``. Figures are at
SS, 0.63 V, 100 C, functional mode, with 5% OCV and 35 ps setup uncertainty,
and timing through the macros is an estimate.

2  Two forms of the macro read
==============================

The review of the changes found that reading all 18 data and check macros
in every slot costs about 16 mW on the workload (design review, S1). Two
forms were therefore taken through synthesis, placement and the clock tree
in scratch folders before the RTL was committed. The first read every
column of both ways in every slot. The second, kept, reads both ways of the
update's own column, and every column only for reads, probes and updates
that the compare without parity lets evict. Both gave no negative slack
after the tree, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure after the tree
     - every column
     - narrowed (kept)
   * - Worst setup slack (ps)
     - positive, TNS 0
     - +32.5, TNS 0
   * - Tag macro to data macro ``ce_in`` (ps)
     - no path
     - +77.4
   * - Tag macro to a clock gate's enable (ps)
     - +59.6 (tag gates)
     - +58.2
   * - Lane combine (ps)
     - +45.2
     - +33.1
   * - Cells after synthesis
     - 31,364
     - 32,227

3  Results
==========

The committed form went through the flow in about 1.5 minutes of layout
after a 25 s synthesis. The flow's figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Run F1 (ECO RTL)
     - Run F2
   * - Setup slack, placed, ideal clocks (ps)
     - -61.6
     - +59.8
   * - Setup slack after the tree (ps)
     - -77.7
     - +25.5 (route stage, global routes)
   * - Setup slack, routed and repaired (ps)
     - not reached
     - +43.5
   * - Hold slack, routed and repaired, FF (ps)
     - not reached
     - +3.1
   * - Global-route overflow
     - not reached
     - 0
   * - Router violations
     - not reached
     - 0
   * - Utilisation, floorplan / routed
     - 53.95% / not reached
     - 53.95% / 57.5%

The worst path of each kind after routing, from ``scripts/path_classes.tcl``,
is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - Kind
     - Slack (ps)
     - Endpoint
     - Path
   * - tag macro to data macro enable
     - +147.1
     - macro pin
     - ``u_tag_way0`` to ``g_word[0].u_data_way0`` ``ce_in``
   * - tag macro to clock-gate enable
     - +92.5
     - clock gate
     - ``u_tag_way0`` to ``g_word[2].u_gate_data_way0``
   * - tag macro to tag macro inputs
     - +127.4
     - macro pin
     - ``u_tag_way1`` to ``u_tag_way0`` ``ce_in``
   * - lane combine
     - +55.8
     - register
     - ``lane_identity`` to ``result_word[57]``, column 7
   * - forwarding loop
     - +154.5
     - register
     - ``a_line`` to ``b_match``
   * - macro read and decode
     - +62.4
     - register
     - data macro to ``double_error``, column 1
   * - south inputs
     - +128.2
     - register
     - ``south_req_valid`` to ``request_ready``
   * - south inputs to a gate
     - +170.2
     - clock gate
     - ``south_req_valid`` to ``u_gate_intake``
   * - north inputs
     - +55.0
     - register
     - ``north_home_snap`` to ``snap_included``
   * - north inputs to a gate
     - no path
     - n/a
     - n/a
   * - south outputs
     - +100.6
     - port
     - timed reset to ``south_req_ready``
   * - north outputs
     - +76.7
     - port
     - ``probe_ready`` to ``north_probe_ready``
   * - APB crossing
     - +324.4
     - register
     - read data to its first synchroniser stage

4  Sign-off
===========

The first whole run of ``signoff run signoff/amo_fast.toml`` on this layout
passed every check that it reached (slack at both corners in both modes,
clocks, electrical, frozen ports, pins, pin order and outline, routing, LVS,
the bench and gate-level runs, coverage and power). The own checks on the
routed layout gave an idle ratio of 4.65% against 15%, an SLVT share of
0.6%, skew within 80 ps over all sinks, every chain shifting, no control
output unknown after reset, an update interval of 2 cycles and a read merge
of 4 cycles. The ports of the grade's RTL equal those of the ECO's RTL in
the nine bench runs without upsets (``make fast-port-compare``).

5  Not checked
==============

The runs with upsets (``test=ecc``, ``test=upsets``, ``test=poison``) are
not compared port by port, because an upset that the bench posts lands in
whichever of the two copies clocks its macro first. Errors stored in the
way that a slot does not look up, which every slot now reads, were first
left untested by the locked bench. ``make fast-other-way``, added after
this run, now tests them on the grade's RTL and refuses a copy that
decodes the other way. The hold slack of +3.1 ps is the flow's figure at
the fast corner, before sign-off's extraction.
