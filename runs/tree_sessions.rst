=============================================
Trial-6 and trial-7: the tree and hold repair
=============================================

Trial-6 built the trees with both corners loaded. Hold repair then found
2,590 endpoints and ran 25 minutes before it finished (worst hold -86.3 ps,
setup -90.4 ps after it). Loading one corner a session on the same tree
database showed why:

::

    slow only:  worst hold -149.5 ps, 864 endpoints
    fast only:  worst hold -112.1 ps, 1,390 endpoints
    fast only:  repair_timing -hold  ->  1,633 hold buffers, 32 s, worst hold -2.2 ps

By launch and capture clock, the fast corner's misses were 595 from
``clk_root`` to ``clk_quarter``, 288 at the half-clock SRAMs, 216 within
``clk_quarter``, 156 from the generator tap into the root registers, 90 from
``clk_root`` to ``clk_half`` and 44 on ``pclk``. With two corners loaded the
timer also gives a divided clock the slow latency up to its divider at the
fast corner, so the flow repaired misses that a one-corner analysis does not
show. The tree arrivals that trial-6 balanced on were mixed the same way:
374 ps on the divided trees with both corners loaded, where the slow corner
alone gives 430 to 436 ps on the same kind of tree (trial-7).

Trial-7 (commit ceb4680, the detector split and the exact search power
merged) therefore repaired setup at the slow corner, then hold at the fast
corner, then hold at the slow corner, each in its own session. The fast pass
knows nothing of slow setup, and it padded the net where ``qphase_in`` joins
the generator's ``run_next``:

::

    qphase_in (in)                     783.5
    _135386_/Y (OA21x2)                853.4
    hold6900/Y (HB4xp67)               934.2
    hold6901/Y (BUFx2)                1052.9
    hold6902/Y (HB4xp67)              1347.4
    u_clock_reset.quarter_edges[1]_reg/D  1440.4   slack -284.6

The generator flops sit on the early tap, about 270 ps ahead of the root
registers that also take ``run_next``, so that path does need padding, but on
the generator's side of the gate. The tree stage now puts three hold buffers
on the outputs of ``running`` and ``arm_reset`` before hold repair, repairs
hold at the slow corner first and the fast corner second, and ends with a
slow setup pass that keeps the hold buffers (``-skip_buffer_removal``).

.. list-table:: Trees at SS, slow corner alone, trial-7
   :header-rows: 1

   * - Tree
     - Mean ps
     - Lowest ps
     - Highest ps
     - Registers
   * - ``clk_root``
     - 335.4
     - 319.3
     - 357.7
     - 5,760
   * - ``clk_half``
     - 435.7
     - 419.1
     - 455.3
     - 399
   * - ``clk_quarter``
     - 429.9
     - 406.6
     - 473.3
     - 5,721
   * - ``pclk``
     - 282.8
     - 277.6
     - 328.2
     - 87

The divided trees miss the plan's 360 ps by about 70 ps and the 420 ps limit
by 10 to 16 ps, and their offset from the root tree is about 95 ps against
the plan's 20 ps. A divided path is the root path plus the divider's
clock-to-output (59 ps) and a slower mux input (63 ps against 42 ps), and the
tree builder gives the quarter tree, which spans the die, as many levels as
the root tree. The divider flops are now the strongest size, and the rest
is open (see the README).
