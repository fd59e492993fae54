=====================================================
Trial-10: SRAM clocks, repair headroom and sign-off
=====================================================

Trial-10 is the flow at commit 22e860b, run with ``make final`` from
synthesis (every stage stamp had changed) and judged with
``make signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record``. It carries four
changes against trial-9, each from a trial-9 report.

SRAM clocks on the half tree
============================

On trial-9 the four estimate banks furthest from their tree (84 to 120 um)
were the half tree's latest sinks at SS, 65 ps after its mean:

::

    FAIL func slow skew half 80.0 ps (limit 80 ps, 329.6 to 409.6 ps)
    PASS func slow insertion half 409.6 ps (limit 420 ps, 406 sinks)
    (shift) half 421.5 ps at SS against 420 ps

Each SRAM's buffer stood beside the driver of its upper tree net, so the
buffer drove the long wire and the 25 fF clock pin. The buffer now stands at
the SRAM's clock pin, and the long wire hangs on the upper net with one
buffer input as its load. After the trees are balanced, an SRAM still more
than 15 ps after its tree's mean at SS takes its buffer's input from the net
one level up. In trial-10 banks 2 and 3 moved up (378.0 and 386.4 ps
estimated, against a mean of 359.7 ps), to 344.4 and 349.9 ps. Their long
wires then hang on the top net of the half tree, which delayed the whole
tree by about 9 ps after it had been balanced; the SRAM step should come
ahead of the balance.

Repair headroom
===============

Shift hold read 14 ps worse on the extracted routes of trial-9 than on
global routes (-3.85 ps at sign-off after a 10 ps margin), so shift hold is
repaired to a 20 ps margin. Electrical repair on global routes and in the
ECO round keeps 15% of slew and capacitance headroom, since the routes of
the ECO round on trial-9 raised 15 nets past the slew limit at SS. Synthesis
keeps the registers on memory read data as registers (``-nordff``), so the
rotator lanes' table registers keep their RTL names.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial-9
     - Trial-10
   * - Cells at synthesis
     - 107,808 (19,271.9 um2)
     - 107,377 (19,189.7 um2)
   * - Flops named after the RTL
     - 4,947
     - 4,967
   * - Die
     - 280.80 x 140.40 um
     - 280.26 x 140.13 um (39,273 um2)
   * - Core
     - 276.48 x 138.24 um
     - 275.94 x 137.97 um (38,071 um2)
   * - Utilization at floorplan, global placement
     - 53.1%, 52.8%
     - 53.1%, 53.0%
   * - Setup at SS after placement
     - every clock met
     - +21.0 ps
   * - Setup at SS on global routes
     - +10.3 ps
     - +10.2 ps
   * - Detailed routing
     - 63 min, 0 violations, 503,614 um
     - 65.5 min, 0 violations, 501,678 um (peak 36.3 GB)

The ECO rounds read the routed database on their own extraction:

::

    9_eco_fast   ECO: hold 5.0 ps, setup 200.4 ps, 0 slew and capacitance misses
    9_eco_shift  ECO: hold 2.8 ps, setup 4319.5 ps, 0 slew and capacitance misses
                 [INFO RSZ-0032] Inserted 1 hold buffers.
    9_eco        ECO: hold 25.7 ps, setup 32.1 ps, 0 slew and capacitance misses

The one shift hold buffer (``scan_in[8]`` into ``u_store.term_data[47]_reg``
at SS) made the last round route the whole block again: 63.5 minutes, 0
violations, 501,917 um, peak 37.3 GB. One buffer costing a full detailed
route is the flow's largest waste of time, and an incremental route of the
touched nets is the next change to the ECO stage.

Clock trees
===========

The own clock report on the finished database (``10_final``) passed 40 items
and failed none:

.. list-table:: Latest sink and skew at SS, func (shift)
   :header-rows: 1

   * - Tree
     - Trial-9
     - Trial-10
   * - Root insertion, skew
     - 345.2, 47.9 ps
     - 334.4, 57.6 ps
   * - Half insertion, skew
     - 409.6 (421.5), 80.0 ps
     - 364.4 (374.5), 31.8 ps
   * - Quarter insertion, skew
     - 346.7, 30.6 ps
     - 365.5 (375.9), 51.5 ps
   * - Crossing skew
     - 21 to 57 ps
     - 26.5 to 71.9 ps (worst quarter to root, shift SS)

The plan's finer targets stay unmet: the root tree's mean is 315.3 ps at SS
against 335 to 345 ps, the half tree's mean sits 37.2 ps after the root
tree's (52.2 ps in shift), and the root and quarter trees spread by 57.6 and
51.5 ps against 30 ps.

Sign-off
========

``make signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` ran the views, the
whole sign-off run (about 56 minutes) and the own checks on 10_final:

::

    FAIL  electrical   13 of 14 items passed
    FAIL  slack        45 of 46 items passed
    FAIL  clocks       14 of 16 items passed
    OPEN  rtl          5 of 6 items passed
    SIGNOFF FAIL arabis_rng (not signed off): 24 passed; failed: slack, clocks, electrical; open: rtl

Slack and electrical failed only on their pending rows ("nothing fails under
the pending row: remove the row"), and the rows are removed.

.. list-table:: Sign-off run, trial-9 (8_finish) against trial-10 (10_final)
   :header-rows: 1

   * - Figure
     - Trial-9
     - Trial-10
   * - Setup, func SS
     - +11.3 ps
     - +27.5 ps
   * - Hold, func
     - met
     - met (worst +4.45 ps at FF)
   * - Hold, shift
     - -3.85 ps (SS, 2 endpoints), -0.02 ps (FF, 1 endpoint)
     - met (+7.66 ps at SS, +4.45 ps at FF)
   * - Slew misses at SS
     - 5 (scan inputs)
     - 0 (worst 0.274 ns of 0.32 ns)
   * - Clock slew at TT
     - met
     - 63 pins over 60 ps, worst 107.35 ps
   * - rtl registers not shown equal
     - 1,460 of 11,007
     - 13 of 11,981
   * - IR drop
     - 1.20%
     - 1.19%
   * - Power
     - 53.5 mW
     - 53.6 mW
   * - Mutants
     - 28 of 30, 16 of 20
     - 29 of 30, 18 of 20

The clock slew miss is new. Its worst pin hangs on the APB leaf net
``clknet_3_7__leaf_apb_clk``, whose BUFx12f sits at (90.6, 73.3) um while
its 18 registers run up to y = 138.1 um. The far-sink rule of the tree stage
starts at 80 um and the spread-leaf rule upsizes only BUFx8 leaves, so
neither reached it. The other 62 pins over the limit were not traced. A
fix is a buffer for the far part of such a leaf, in the tree stage, which
costs a new run from the tree onwards.

The rtl check now pairs every register by name except 35 of the RTL
(``u_detector.cordic_z[1]`` bits, and ``u_ingress.u_match.current_word[0]``
and ``next_word[0]``). ``cordic_z[0]`` holds only 0 or -32768 and the first
CORDIC angle is 8192, so synthesis removes the constant low bits of
``cordic_z[1]``. The check cuts at the unpaired RTL registers, and the 13
registers of ``cordic_z[2]`` that they feed then differ. Outputs, clocks,
resets and the 760 macro inputs are proved equal.

The bits of ``cordic_z[1]`` are now listed under ``[[retimed]]`` with that
reason, and the rtl check was run again alone (``--only rtl``, 877 s):

::

    registers pass 10928 of 11983 registers' next states proved equal to the RTL
    random pass 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 1055 of 36779 compare points rest on 20000 random cycles

Its only failed item was the pending row, which is removed. The whole run
has not been repeated with the entry.

The own checks that ``make signoff`` ran after the command all passed:
clock report 40 of 40, SLVT share 14.9%, starting utilization 53.0%, scan
shift 16 of 16 chains (11,882 scan flops), divider edges 12 of 12 and
four-state reset 15 of 15.

A rerun of the clocks check alone (``--only clocks``) with the new pending
row reads both clock slew items as open under it and passes the rest. A
whole run with the present configuration has not been made.
