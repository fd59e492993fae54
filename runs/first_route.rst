=========================================
Trial-8: first routed database and GDS
=========================================

Trial-8 (commit 382e040 for the RTL and the flow through routing) is the
first run to reach detailed routing, the GDS and a whole sign-off run. It
placed at +35.9 ps on ``clk_root`` with every clock met, so the placement
goal (no worse than -44 ps) holds with margin.

Tree and hold
=============

The tree was built with the slow corner loaded, then repaired for setup
(6 endpoints), for hold at the slow corner (1,378 endpoints, 735 hold
buffers), for hold at the fast corner (1,524 endpoints, 1,295 hold buffers,
-0.9 ps left at an SRAM address pin) and for setup again without buffer
removal. Setup then stood at +10.4 ps and slow-corner hold at +17.1 ps.

.. list-table:: Mean tree arrivals at SS (flow report, slow corner alone)
   :header-rows: 1

   * - Tree
     - Mean ps
     - Lowest ps
     - Highest ps
   * - ``clk_root``
     - 335.0
     - 324.4
     - 348.7
   * - ``clk_half``
     - 455.4
     - 447.9
     - 466.0
   * - ``clk_quarter``
     - 450.3
     - 439.7
     - 473.7

The divided trees are 115 ps behind the root tree (R23 in the design
review). The root tree's padding stops at 345 ps, the top of its planned
range, so hold buffers carry the crossings instead.

Routing
=======

Global routing (layer adjustment 0.25 on M2 to M7) finished without
overflow, and setup repair on its parasitics left +10.5 ps, hold +21.8 ps at
the slow corner. Detailed routing took 53 minutes on 8 threads with a peak
of 35.6 GB:

::

    [INFO DRT-0199]   Number of violations = 27016.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 3111.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 510050 um.

Fill went in before detailed routing. It first stopped with DPL-0050 (no
filler for RVTN), since a gap takes a filler of its neighbours' implant, and
the stage now offers every flavour. The GDS stream stopped on the SRAMs,
which have an abstract and no layout in the kit, until GDS_ALLOW_EMPTY named
them.

ECO
===

On parasitics extracted from the routed database, the fast corner showed
358 hold misses (worst -27.0 ps, TNS -0.54 ns) and no setup miss. The first
ECO round stopped in the incremental global router (GRT-0116) after some
nets' guides failed to restore from the database (GRT-0304). The round now
lets the incremental router finish with congestion and leaves it to the
detailed router.

The second attempt of the fast-corner ECO round was killed by the kernel for
memory (exit 137) while its detailed router (30 GB) shared the machine with a
sign-off run, so no ECO database exists yet. The routed database was
extracted and streamed as it stood (8_finish) and judged there.

Sign-off
========

``signoff run signoff/arabis_rng.toml -D stage=8_finish`` (about 80 minutes
at two jobs) gave:

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  slack        38 of 45 items passed
            fail hold/func/FF: -0.00194 ns ... 1 of 24632 endpoints miss
            fail hold/shift/SS: -0.084767 ns, u_apb.request_reg/QN to u_apb.u_request_sync.first_reg/D; 45 of 24649 endpoints miss
    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 61 pins over; worst scan_out_buffer_8/A 0.9684 ns (at most 0.32)
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk_root: 0.26595 ns (at most 0.044444), u_clock_reset.running_reg/CLK
    OPEN  rtl          4 of 6 items passed
            fail registers: 1707 of 11007 registers' next states differ from the RTL

Every other check passed apart from its stale pending row, with power at
53.3 mW, IR drop at 2.57% and setup at +28.5 ps in ``func`` at SS. The
slew misses are the wires from each chain's last flop to its ``scan_out``
buffer, which the scan stage places at the pin, and the shift hold misses
are on paths that the flow never times, since it repairs in ``func`` only.
Both are for the ECO round, with the shift constraints loaded for hold.

.. list-table:: Own checks on 8_finish
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - 34 passed, 8 failed (divided insertion and crossing skew at SS,
       gated lane registers unclocked in shift in OpenSTA)
   * - SLVT share
     - 17.3% of logic cells, passed
   * - scan shift
     - 16 of 16 chains passed
   * - utilization
     - 55.4% at global placement, failed (53% +/- 2)
