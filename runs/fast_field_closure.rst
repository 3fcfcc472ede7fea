.. ----------------------------------------------------------------------
.. fast_field_closure.rst  Closure of the grade with the spare field
.. ----------------------------------------------------------------------

==================================================
Run F6: closure of the grade with the spare field
==================================================

1  Change
=========

Run F5 missed hold by 0.05 ps at one data macro input, which the flow had
read at +3.24 ps. The grade's settings now keep 4 ps of hold margin in the
routed rounds (``routed_hold_margin`` and ``routed_hold_floor`` in
``flow/fast_settings.tcl``) in place of the released 3 ps. Nothing else
changed, and the layout flow ran again from the floorplan in 70 s.

2  Result
=========

The routed rounds padded the endpoints under 4 ps, and the flow read
+29.6 ps of setup and +4.0 ps of hold on the extracted routes. The grade's
whole sign-off passed::

    PASS  slack        42 of 42 items passed
    PASS  frozen       4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS amo_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are given below against runs F5 and C4. The own checks ran on
the routed layout, and the field was held by the floorplan check on the
placed and on the final database.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.2 (C4)
     - F5
     - F6
   * - Setup slack, func, SS (sign-off)
     - +46.3 ps
     - +35.6 ps
     - +35.6 ps
   * - Hold slack, FF (sign-off)
     - +1.5 ps
     - -0.05 ps
     - +1.9 ps
   * - Power of the workload
     - 60.38 mW
     - 60.67 mW
     - 60.68 mW
   * - Idle against the workload (own check)
     - 4.71%
     - 7.64%
     - 7.65%
   * - SLVT share (own check)
     - 0.6%
     - 0.65%
     - 0.65%
   * - Skew over all sinks, SS / FF (own check)
     - 22.9 / 17.5 ps
     - not run
     - 32.1 / 20.2 ps
   * - Static drop, worst rail
     - 0.62%
     - 0.71%
     - 0.71%
   * - Cells placed
     - 38,067
     - 38,686
     - 38,784
   * - Routed utilisation
     - 57.5%
     - 57.7%
     - 57.7%
   * - Scan flops shifted (own check)
     - 8,333 of 8,333
     - not run
     - 8,403 of 8,403

The skew over all sinks rose by 9 ps at SS and 3 ps at FF, where a spare
flop is now the latest register, and stays far inside the 80 ps limit. The
frozen and ECO databases rebuilt after the change of the stitching stage
gave final DEFs equal, byte for byte, to those of run C1 (MD5
``bdb2ffc7...`` and ``b88483c7...``).
