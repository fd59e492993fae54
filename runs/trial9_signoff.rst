==================================================
Trial-9: repair on global routes, ECO and sign-off
==================================================

On trial-8 an ECO pass that added hold buffers sent the detailed router
through the whole block again, with the old wires left as obstacles:

::

    [INFO DRT-0184] Done with 446135 vertical wires in 10 frboxes and 300071 horizontal wires in 5 frboxes.
        Completing 20% with 0 violations.
        elapsed time = 00:02:45, memory = 30288.28 (MB).
        Completing 30% with 1053732 violations.
        elapsed time = 00:04:38, memory = 38426.46 (MB).

The track assignment counts equal those of the first routing, so the router
does not route only the changed nets. Every repair therefore moved ahead of
detailed routing. After the tree, hold is repaired at each corner and in
both modes on placement parasitics, and then four sessions route globally
and repair on global-route parasitics: slew, capacitance, setup and hold at
the slow corner, hold at the fast corner, and shift hold at both corners.

::

    7_groute_slow        4 slew misses, 7 buffers; 21 setup buffers, 17 cells resized
    7_groute_fast        104 hold buffers
    7_groute_shift_slow  1 hold buffer
    7_groute             17 hold buffers (shift, fast corner)

Detailed routing then took 63 minutes at 8 threads (peak 36.2 GB) and ended
with 0 violations and 503,614 um of wire.

The ECO rounds were run next and stopped. Their first two rounds read hold
misses of -36.9 ps (func, FF) and -90.0 ps (shift, SS), on trees that their
parasitics put at 227 ps at SS where the estimate and the trial-8 sign-off
run read about 350 ps, with the port budgets' reference arrival taken before
any parasitics were loaded. The -90.0 ps was on ``scan_in[8]``, which the
sign-off run below times at -3.85 ps. The rounds now give the cuts the
kit's via resistance, write and read back their SPEF and load the SDC after
it, as the sign-off run does; that version has not run yet.

The routed database went to sign-off as it was (``-D stage=8_finish``):

.. list-table:: Sign-off run on trial-9, against trial-8
   :header-rows: 1

   * - Figure
     - Trial-8
     - Trial-9
   * - Setup, func SS
     - +28.5 ps
     - +11.3 ps
   * - Hold, func
     - -1.9 ps (FF, 1 endpoint)
     - met at SS, TT and FF
   * - Hold, shift
     - -84.8 ps (SS, 45 to 60 endpoints)
     - -3.85 ps (SS, 2 endpoints), -0.02 ps (FF, 1 endpoint)
   * - Output hold, shift
     - -18.5 ps (``apb_prdata``)
     - met
   * - Slew misses at SS
     - 61 (worst 0.968 ns)
     - 5 (worst 0.711 ns, scan inputs)
   * - Capacitance misses
     - 2
     - 0
   * - Clock slew at TT
     - 86.1 ps on 15 pins
     - met
   * - IR drop
     - 2.57%
     - 1.20%
   * - Power
     - 53.3 mW
     - 53.5 mW
   * - Checks passed
     - see trial-8 record
     - 24, with slack, electrical, clocks and rtl open

The five slew misses are long chain stitches into SI pins. Electrical repair
ran with the func case values on ``scan_en`` and ``scan_in``, which hide the
scan inputs from it; the scan stage, the first global-route session and the
ECO round now lift those values around ``repair_design``, as placement
already did. Not run yet.

The own clock report on the routed database reads root 345.2 ps, half 409.6
ps (421.5 ps in shift) and quarter 346.7 ps at the latest sink at SS, skew
47.9, 80.0 and 30.6 ps, and crossing skew of 21 to 57 ps in both modes and
at both corners (37 items passed, 3 failed, all on the half tree's SRAM
clock pins).
