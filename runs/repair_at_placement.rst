=========================================
Trial-6: setup repair at placement
=========================================

Until trial-5 the placement stage repaired only slew and capacitance, so the
placed slack was that of the unsized netlist: -359.5 ps on ``clk_root``
(trial-5), with drivers such as an ``AO21x1`` carrying 19 loads at a slew of
257 ps. We added ``repair_timing -setup`` on ideal clocks after
``repair_design``. Run on the trial-5 database alone it took 212 s and gave:

::

    final | ... | -53.839 | -15864.8 | -272.0 | 41 | u_detector.i_square_low\[22\]_reg/D
    [INFO RSZ-0051] Resized 3565 instances: 351 up, 0 up match, 0 down, 3214 VT
    clk_root  -53.6  -283.5  21

With the repair and nibble products in the rotator lanes (commit 3608607),
trial-6 placed at -59.4 ps, TNS -0.82 ns, 44 failing endpoints, SLVT 20.7% of
cells. Every failing path was in the detector (CORDIC stages, byte products,
accumulators) but one in the rotator bank, so the detector was split further
(nibble products in a stage of their own, CORDIC angle summed a cycle late).

.. list-table:: Placed setup at SS, ``clk_root``
   :header-rows: 1

   * - Run
     - Change
     - WNS ps
     - TNS ns
     - Failing endpoints
   * - trial-5
     - no timing repair at placement
     - -359.5
     - -106.3
     - 929
   * - trial-5 database
     - ``repair_timing -setup`` added
     - -53.6
     - -0.28
     - 21
   * - trial-6
     - repair, nibble products in the lanes
     - -59.4
     - -0.82
     - 44

The scan enable reached 11,070 pins through one net in trial-6, because the
mode's case analysis hides a constant net from ``repair_design``. The
placement stage now frees it for the electrical repair.
