.. ----------------------------------------------------------------------
.. fast_exact_reads.rst  The grade back to one way per slot
.. ----------------------------------------------------------------------

==============================================
Run F4: exact macro reads in the 1.0 GHz grade
==============================================

1  Purpose
==========

Release 1.1's grade read both ways of the data and check macros in every
slot, which cost 7.7 mW of macro activity in the workload (run F3). Run F4
takes the revised RTL of the Insolation-AMO Specification, section 13.3,
through synthesis, the layout flow on the released floorplan and the
grade's whole sign-off. In each slot only the macros that t1 loads are
clocked, and each way's enables come from its own compare without parity.
Figures are at SS, 0.63 V, 100 C, functional mode, with 5% OCV and 35 ps
setup uncertainty, and power at the typical corner. Timing through the
macros and all power and IR figures rest on the typical-only SRAM view and
are estimates.

2  Exact enable after the tree
==============================

The revised RTL was first built in a scratch folder (``build/rev``) to the
clock tree, and the path to the macros' enables was read with
``scripts/enable_path.tcl`` as in run F3. The grade's own build later gave
the same final DEF, byte for byte. The table below sets the revised
enable against the ECO's RTL at the same stage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - After the tree, slow corner (ps)
     - ECO's RTL (F3)
     - Revised grade (F4)
   * - Worst slack at a data macro's ``ce_in``
     - -13.4
     - +87.0
   * - Worst slack at a data macro gate's enable
     - -22.6
     - +82.5
   * - Worst setup slack of the design
     - -77.7
     - +53.0

The worst enable path now runs from ``u_tag_way1`` through the compare of
way 0 and an AO32 to ``g_word[0].u_data_way0``, with no parity tree, way
encode or read mask on it. Lever 1 of the plan with per-way terms closed
the class by about 100 ps, so the copies of the decode beside the macro
groups and the placement of that logic (levers 2 and 3) were not needed
and were not tried.

3  Routing and sign-off
=======================

The grade's layout flow ran in about 1.5 minutes after a 28 s synthesis,
with no global-route overflow and no router violation. The whole sign-off
of ``signoff/amo_fast.toml`` passed every check except two, both of which
were expected: the goal's pending row, under which nothing failed any
longer, and the ``record`` check, which compares with release 1.1's
recorded figures::

    FAIL  goals        5 of 6 items passed
          pending/power_mw: nothing fails under the pending row amo_fast:goals:power_mw: remove the row
    FAIL  record       19 of 21 items passed
          power_mw: 60.379, recorded as 68.213 (within 1.36)
          synth_cells: 31523, recorded as 32227 (within 645)

The row was removed and the figures are recorded by the clean-checkout run
C4. The figures of the two releases of the grade are compared below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - Release 1.1 (C3)
     - Revised (F4)
   * - Setup slack, func, SS (ps)
     - +52.6
     - +46.3
   * - Setup slack, shift, SS (ps)
     - +326.0
     - +308.9
   * - Hold slack, FF, both modes (ps)
     - +0.9
     - +1.5
   * - Power of the workload (mW)
     - 68.21
     - 60.38
   * - Macros, fixed and activity (mW)
     - 28.24 + 29.69
     - 28.24 + 21.99
   * - Standard cells (mW)
     - 10.29
     - 10.15
   * - Static IR drop, worst rail
     - 0.71%
     - 0.62%
   * - Idle against workload, standard cells (own check)
     - 4.65%
     - 4.71%
   * - SLVT share (own check)
     - 0.6%
     - 0.59%
   * - Skew over all sinks, SS / FF (own check)
     - 17.8 / 11.1 ps
     - 22.9 / 17.5 ps
   * - Port registers from the mean arrival (ps)
     - 9.2
     - 11.8
   * - Clock-pin slew at TT (ps)
     - 31.9
     - 31.3
   * - Cells, synthesised and placed
     - 32,227 and 38,151
     - 31,523 and 38,067
   * - Utilisation at the floorplan and routed
     - 53.95% and 57.5%
     - 53.97% and 57.5%
   * - Router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass

The worst setup path is now a north input, ``north_probe_valid`` to
``u_intake.probe_ahead[1]`` (+46.3 ps), and the worst hold path
``north_home_line[212]`` to a home-line register. The power meets the
goal of 62.0 mW with 1.62 mW to spare. The standard cells draw 0.14 mW
less than in release 1.1, mostly in combinational logic (5.29 to
5.18 mW) and the clock tree (2.09 to 2.06 mW). They draw 0.12 mW more than
run F3 gave for the ECO's RTL on the 850 MHz database, by a route that read
1.3% high on release 1.1's grade, well within the 1.49 mW that the goal
allows for the fast enable. The idle ratio stays near release 1.1's, as design review P3
expects, since it divides standard-cell power by standard-cell power.

4  Macro clock edges
====================

``scripts/macro_edges`` counted the macro clock edges of the revised RTL
in the workload window and in the whole runs of reads, probes and upsets,
against the ECO's RTL at 1.0 ns. The table below gives data, check and tag
edges.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 26

   * - Run
     - ECO's RTL
     - Release 1.1
     - Revised grade
   * - workload, window
     - 19,009, 3,637, 5,279
     - 27,784, 6,000, 5,279
     - 19,009, 3,637, 5,279
   * - reads, whole run
     - 8,196, 2,141, 3,684
     - 14,376, 3,687, 3,684
     - 8,196, 2,141, 3,684
   * - probes, whole run
     - 5,014, 1,087, 2,735
     - 10,757, 2,322, 2,735
     - 5,014, 1,087, 2,735
   * - upsets, whole run
     - 459,887, 59,480, 166,703
     - not run
     - 484,594, 84,187, 166,703

The revised grade clocks the macros as the ECO's RTL does in every run
without tag upsets. In the upsets run, 24,707 updates found a way with bad
parity still matching the slot's tag, and each clocked that way's word and
check macro once more than the exact lookup needs. Those reads cost power
only, and the sustained workload has none.

5  Checks
=========

The covering proof (``make fast-enable-cover``) passed on the grade's RTL
in 38 s, and refused its eight altered copies (``make
fast-enable-cover-bad``) with their own counterexamples. The own checks of
the grade all passed: scan shift through the nine chains, four-state reset,
idle ratio, SLVT share, skew over all sinks, the floorplan against the
released one, the port comparison with the ECO's RTL in nine bench runs,
the other-way test with ``+exact_reads``, equivalence of the routed netlist
with the RTL, and the hand-off views.

The port comparison was also run once on all twelve bench runs. The runs
``ecc`` and ``poison`` then compared equal as well, and ``upsets`` did not
(``apb_prdata`` differs). An upset posted by the bench lands in only one of
the two copies, the first to clock its macro, so these runs do not put the
same upsets into both RTLs, and the three runs stay out of ``make
fast-port-compare``, as in release 1.1.

6  Not checked
==============

Levers 2 and 3 of the plan were not tried. Power was not run on the
bench's reads or probes, which print no window. The ``upsets`` difference
in the port comparison was not traced in the waveforms.
