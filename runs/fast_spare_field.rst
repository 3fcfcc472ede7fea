.. ----------------------------------------------------------------------
.. fast_spare_field.rst  First layout of the grade with the spare field
.. ----------------------------------------------------------------------

===================================================
Run F5: the 1.0 GHz grade with the spare-cell field
===================================================

1  Purpose
==========

Run F5 takes the grade with the revision cells (``fast/revision_rtl.patch``)
and the spare-cell field of the Insolation-AMO Specification, section 14,
through synthesis, the layout flow on the released floorplan and the
grade's whole sign-off, to measure what the field costs before anything
else is built on it. Figures are at SS, 0.63 V, 100 C, functional mode,
with 5% OCV and 35 ps setup uncertainty, and power at the typical corner.
Power and IR figures rest on the typical-only SRAM view and are estimates.

2  Field
========

The spare stage placed 35 groups, 455 cells, and the eight revision pairs::

    south    237.4 x   6.5 um  5 x 1 groups
    middle   237.4 x  42.2 um  7 x 2 groups
    north    237.4 x  11.5 um  6 x 1 groups
    channel   11.9 x  42.0 um  1 x 1 groups        (ten such lines)
    35 spare groups, 455 cells, flops SDFHx1_ASAP7_75t_R
    8 revision bits with their free ties placed beside them

Legalisation left every spare within 2.5 um of its group's centre, and
the 70 spare flops joined the eight ``core_clk`` chains, which grew from
1,030 or 1,031 flops to 1,039 or 1,040. Synthesis of the grade's RTL with
the revision cells gave 31,559 cells, 36 more than release 1.2, and the
placement read +26.3 ps with ideal clocks.

3  Sign-off
===========

Routed with no overflow and no router violation, the layout passed every
check of sign-off but one::

    FAIL  slack        40 of 42 items passed
          fail hold/func/FF: -5.1e-05 ns (at least 0), g_word[7].u_column.result_word[43]$_SDFF_PP0_/QN
          to g_word[7].u_data_way0.u_ram/wd_in[43]; 1 of 18302 endpoints miss, by 5.1e-05 ns in all

The flow had read that endpoint at +3.24 ps after its last hold round,
just above the routed margin of 3 ps, so the round did not pad it. Sign-off
read it 3.3 ps lower, more than the 2.4 ps difference that set the margin
in run H1. The fix, taken in run F6, keeps 4 ps in the grade's routed
rounds.

4  Cost of the field
====================

The project's idle-power check and sign-off's power by instance give the
figures below, against release 1.2's grade (run C4).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.2 (C4)
     - F5
     - Plan
   * - Power of the workload, sign-off
     - 60.38 mW
     - 60.67 mW
     - at most 60.6 mW
   * - Spare cells' own power
     - none
     - 0.085 mW
     -
   * - Clock tree power
     - 2.06 mW
     - 2.23 mW
     -
   * - Standard cells, workload (own check)
     - 10.30 mW
     - 10.59 mW
     -
   * - Standard cells, idle (own check)
     - 0.49 mW
     - 0.81 mW
     -
   * - Idle against the workload
     - 4.71%
     - 7.64%
     - 6.6%
   * - Cells placed
     - 38,067
     - 38,686
     - about 38,500
   * - Routed utilisation
     - 57.5%
     - 57.7%
     - about 57.7%

The field's clock costs about 0.3 mW in both runs: 0.085 mW in the spare
flops and 0.17 mW in the ungated tree, which reaches 35 more places. That
is above the plan's 0.1 to 0.2 mW and raises the idle ratio to 7.64%
against the planned 6.6%, inside the goal of 62.0 mW and the 15% limit.
Tied spare clocks, the plan's fallback, would save it, but they would take
the spare flops out of the chains and the clock tree out of the frozen
list of every change that uses a flop. The clocked field is kept, and the
estimate that it missed is recorded in the Insolation-AMO Specification,
section 14.2.

The first idle-power check on this layout failed with
``activity_saif: 78 nets of the netlist are not in .../idle.vcd, first
spare_00_flop_0.scan``: the dump keeps the backslash of an escaped name,
which no net of the earlier netlists had. ``scripts/activity_saif`` now
takes it off, and the check ran.
