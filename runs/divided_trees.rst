=====================================
Trial-9: divided trees and the start
=====================================

Trial-8 routed with the divided trees about 115 ps behind the root tree at
SS. The clock path of a quarter register on the trial-8 tree shows where
the time went, ahead of the tree itself:

::

    clk_root_input482/Y (BUFx12f_L)                 49.8
    u_clock_reset.quarter_divider_reg/QN (DFFHQNx3_L)  131.7   81.5
    _105592_/Y (INVx1_R)                            162.9   31.2
    u_clock_reset.u_mux_quarter.u_cell/Y (AO22x2_R) 235.3   72.4  (10.3 fF)
    clkdrive_u_mux_quarter/Y (BUFx16f_L)            277.2
    ...six tree levels...
    busy_count[0]_reg/CLK                           489.0

The root tree leaves its mux at 90.7 ps, so the divided trees start 145 ps
later, and a flop with only an inverted output, its inverter and an RVT mux
cell make most of it. The tree stage now builds the dividers from
``DFFHQx4_ASAP7_75t_SL``, whose true output drives the mux, and turns the
synthesized inverter round to give the complement to the next-state logic.
The half and quarter muxes and every buffer of the two divided trees take
the SLVT flavour of the same cell. On the trial-8 placement alone that gave:

.. list-table:: Tree means at SS after balancing, trial-8 placement
   :header-rows: 1

   * - Tree
     - Before (trial-8) ps
     - After ps
   * - ``clk_root``
     - 335.0
     - 335.4
   * - ``clk_half``
     - 455.4
     - 342.0
   * - ``clk_quarter``
     - 450.3
     - 340.4
   * - ``pclk``
     - 289.4
     - 333.3

The APB tree is now balanced to the synchronous trees as well. In shift all
four trees run on ``scan_clk``, and the 145 ps between the APB and quarter
trees was the shift hold miss of trial-8 (-84.8 ps from ``u_apb.request_reg``
into its synchronizer).

Three further faults were found on the way. The scan clock delay that stands
in for the divider in shift was taken out by timing repair at placement, so
in shift the divided trees ran ahead of the root tree; its buffers now stay
untouched for the whole flow. A lone APB reset synchronizer flop sat 115 um
from its leaf buffer (86 ps clock slew at TT in trial-8), so a register more
than 80 um from its tree buffer gets a buffer beside it. And leaf buffers
whose registers spread over more than 35 um drive up to 23 fF; they take the
next drive strength.

The sign-off run on trial-8 also read 266 ps of port skew on ``qphase_in``
(limit 44 ps), since the phase counter, ``qphase_out`` and the root reset hold
sampled it on the root tree while the generator flops sample it on their
early tap (design review R24). The root registers now follow the registered
start, so only the generator flops take ``qphase_in``. The check still
compares those flops with the root tree's mean, and the trial-9 run read
the same 266 ps, so the sign-off configuration lists them as offset
registers with their reason. The clock_reset unit
test (8,424 checks), the divider-edge simulation (12 of 12), the four-state
reset simulation (15 of 15) and the block testbench (16 of 16 items, with
coverage at 97.4% of lines and 96.9% of branches and mutants at 28 of 30 and
16 of 20) pass on the changed RTL.

After the RTL change, ABC's buffering stopped on a dangling gate that its
mapper left (``node 39449 has no fanout``); ``sweep`` in its place crashed
ABC, and ``cleanup`` removes the gate (561.64 ps ABC delay and 19,271.9 um2,
against 573.71 ps and 19,280.7 um2 on the old RTL).
