.. ----------------------------------------------------------------------
.. metal_revision.rst  Metal-only revision amo_fast_metal
.. ----------------------------------------------------------------------

=========================================
Run M1: the metal-only revision on F6
=========================================

1  Purpose
==========

Run M1 builds ``amo_fast_metal`` on the final database of run F6 with the
stages of ``metal/metal.mk``: the netlist change on spare cells and
revision ties, the routes of the changed nets with every other net held,
and the final database, then the revision's whole sign-off and own checks.
Figures are at SS, 0.63 V, 100 C, functional mode, with 5% OCV, and power
at the typical corner. Power and IR figures rest on the typical-only SRAM
view and are estimates.

2  Netlist change
=================

The change used 21 spare cells in five groups: the event flop and five
gates in ``spare_14`` by the race controller, the sticky flop and the read
path in ``spare_16``, and the clear in ``spare_23``, ``spare_09`` and
``spare_15``. Revision bits 0 and 1 swapped their ties. 48 nets changed:
19 new and 29 with other pins (taps, tie nets, the read-data bit's D, the
revision bits and the free ties' nets). ``metal/changes.txt`` lists them.

The first trial tapped every register on its own output. The router and
the timer then read::

    worst slack setup -97.5 ps, hold 2.9 ps
    core_reset$_DFF_P_/QN     24.3 fF  307.4 ps slew  188.9 ps
    ... spare_16_aoi22_0 -> spare_23_inv_0 -> u_apb.u_core_side.read_data[4]/D   -97.5 (VIOLATED)
    ... rebuffer3471 ... north_probe_ready (out)                              -48.7 (VIOLATED)

The new wire on ``core_reset``'s output slowed its existing paths, and the
read path added an AOI22 and an inverter behind the late capture logic.
The change now taps each register on the net of its buffer tree, of the
same polarity, whose driver stands nearest to the spare, and puts a NAND2
in place of the inverter that drives the read-data bit, so the new term
adds one gate to that path. The flow then read +28.9 ps of setup and
+3.8 ps of hold, the grade's own figures within 0.7 ps.

3  Routes
=========

The scratch session held 41,071 nets as special nets and routed the 48
changed ones in under 10 s, with no router violation, in 1,058 um of wire.
``scripts/metal_changes`` compared the final DEF with the grade's::

    cells added 0, removed 0, resized 0, moved 0
    pins equal, supply nets equal
    nets changed by the netlist change 48: 19 new, 29 with other pins
    nets whose wires differ 46, all of them changed nets: yes
    shapes that differ by layer: M2 319, M3 308, M4 261, M5 166, M6 54, M7 8,
    V1 263, V2 289, V3 216, V4 220, V5 91, V6 16

Two of the changed nets, the free ties' nets, have one pin and no wire.
``make metal-changes-bad`` shows the check refusing a list that leaves one
changed net out.

4  Sign-off and own checks
==========================

The whole sign-off of ``signoff/amo_fast_metal.toml`` passed every check
but ``record``, which needs the revision's first figures in
``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        9 of 9 items passed
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for amo_fast_metal: run once with --record, and commit it

The run was repeated with ``--record``, which wrote the row. The figures
are given below against the grade (run F6).

.. list-table::
   :header-rows: 1
   :widths: 46 22 22

   * - Figure
     - Grade (F6)
     - Metal revision (M1)
   * - Setup slack, func, SS
     - +35.6 ps
     - +35.0 ps
   * - Hold slack, FF
     - +1.9 ps
     - +1.9 ps
   * - Worst new path, setup and hold (flow)
     - n/a
     - +137.2 ps to the read-data bit, +17.2 ps through a spare
   * - Power of the workload
     - 60.68 mW
     - 60.68 mW
   * - Idle against the workload (own check)
     - 7.65%
     - 7.65%
   * - Skew over all sinks, SS / FF (own check)
     - 32.1 / 20.2 ps
     - 32.5 / 20.2 ps
   * - Scan flops shifted (own check)
     - 8,403 of 8,403
     - 8,403 of 8,403
   * - Cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0

The project's equivalence check first ran with the synthesis stages of
the revised RTL, and then of the grade, as hints, and both times ended
``INCONCLUSIVE (exit 2): no-proof no relation between the registers was
found``. The routed netlist is the grade's with the change on spare cells,
which neither synthesis describes. Without hints the check proved it equal
to the revised RTL in 17 s, and ``make metal-equivalence`` runs it so. The
port comparison with the grade's RTL was equal in the nine runs without
upsets, with read data free only in reads of ``ID`` and ``ERR_STICKY``.

On the same build, at commit ``218af44``, ``signoff run --release`` with
the lock compared passed for ``signoff/amo_fast.toml`` and
``signoff/amo_fast_metal.toml``::

    SIGNOFF PASS amo_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS amo_fast_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clean-checkout ``make signoff`` of the four databases, and the release
runs of the frozen and ECO databases, were not run for release 1.3.
