==============================
Arabis-RNG integration notes
==============================

``arabis_rng`` is one flat ASAP7 hard macro, placed once per upstream RF port
between the FFT on its west side and the MAC's ranging engine on its east side,
with the APB fabric to the north. These notes give what the chip needs to
place, power, clock and time it. The function and the port behaviour are in
the block specification and the interface description.

Every figure comes from run rel-1, the release build of version 1.0, unless
a sentence says otherwise. That run is signed off under the release bars
(SIGNOFF PASS at commit 94b730b, see the README), and its hand-off set was
written by ``make handoff`` from the same database. The SRAM views are typical only, so every figure on an SRAM path, on
power and on IR drop is an estimate.


Hand-off set
============

``make handoff`` writes the set from the final database (``10_final``) into
``build/arabis_rng/handoff``. It runs ``make views`` and the clock report
first, copies their results, and fails when any listed file is missing or
empty. ``MANIFEST`` lists every file with its SHA-256, the run name (make
variable ``RUN``, by default ``git describe``) and the commit that wrote the
set.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner and mode
   * - ``arabis_rng.odb``
     - routed and finished OpenROAD database
     -
   * - ``arabis_rng.gds``
     - layout, with the twelve SRAMs as empty cells because the kit has no
       layout for them
     -
   * - ``arabis_rng.lef``
     - abstract with the outline, the signal and supply pins and the
       obstructions
     -
   * - ``arabis_rng.v``
     - routed netlist, including 159,221 fill, tap and decap cells
     -
   * - ``arabis_rng.spef``
     - parasitics of every routed net, from the kit's extraction rules
     - one typical extraction, used at both corners
   * - ``arabis_rng_func.sdc``, ``arabis_rng_shift.sdc``
     - constraints of each mode
     - ``func``, ``shift``
   * - ``arabis_rng_slow.lib``, ``arabis_rng_fast.lib``
     - timing models
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), ``func``
   * - ``clocks/insertion_MODE_CORNER.txt``
     - earliest, mean and latest sink of every tree, with the sink names
     - both modes at SS and FF
   * - ``clocks/crossings_MODE_CORNER.txt``
     - every register pair between ``clk_root``, ``clk_half`` and
       ``clk_quarter``, with its launch and capture arrivals
     - both modes at SS and FF
   * - ``scan_chains.txt``
     - scan chains in shift order, as stitched
     - ``shift``

The SDCs are written by the timer (OpenSTA ``write_sdc``) from the committed
constraints, with every value resolved. The committed files compute each port
budget's reference from the routed trees with a helper of the sign-off
command, and the written files name the resulting register clock pin instead,
so they read with the netlist alone. Both SDCs of the trial-10 set were read
back into a fresh timer session with only the hand-off netlist and the kit's
libraries, without a warning.

The Liberty models time every port against ``clk_root`` or ``pclk``, the only
clock pins that the chip sees. The ports on ``clk_quarter`` (the west inputs,
the east outputs and ``tap_ready``) carry their setup, hold and
clock-to-output arcs on ``clk_root``, as do the eight ``scan_out`` bits whose
last flop is on a divided clock. Each arc counts from the ``clk_root`` edge
at the pin, through the divider and the quarter tree. At SS on the trial-11
models, for example,
``in_i[17]`` has a setup of -97.3 ps and a hold of 134.5 ps, and
``rec_valid`` a clock-to-output delay of 759.8 ps with no load beyond its own
net (2.7 fF). A chip that uses the models must time these ports as four-cycle
paths of ``clk_root`` (``set_multicycle_path -setup 4`` and ``-hold 3``, with
``-end`` on the inputs and ``-start`` on the outputs), because the block's
quarter registers take only every fourth root edge. ``rst_n`` has three setup
arcs, one for each DSP tree, and no hold arc. At each corner we compared the
setup and hold of seven quarter-rate inputs and the clock-to-output delay of
six outputs (40 values) with ``report_checks`` on the netlist and the SPEF,
with the derate and uncertainty taken out, and they agree within 0.01 ps.

On the trial-10 views each model had arcs on 441 of its 473 pins. The other
32 were ``clk_root``, ``pclk``, ``VDD`` and ``VSS``, the scan pins that ``func`` holds by case
analysis or leaves unused (``scan_clk``, ``scan_mode``, ``scan_en``,
``scan_in[15:0]``), five inputs that nothing loads (``apb_penable``,
``apb_paddr[1:0]``, ``in_index[1:0]``) and the four ``tap_data`` bits that
are tied low. The views script stops when a port on a timed path has no arc.

The views have these limits:

* The models are of ``func`` only. They leave out the port drivers of the
  SDC, since the chip counts its own, and also the 5% OCV derate and the
  clock uncertainty, which the chip applies itself.
* The SRAM models are typical (0.7 V, 25 C) at both corners and carry a 10%
  derate in the SDCs.
* The clock tables are nominal, without the 5% OCV derate of the SDCs.

The hand-off set of trial-10 was written before the models took the divided
clocks to ``clk_root`` and before the abstract opened M8 and M9. The figures
in this section and in Routing over the block were first read on views
written again from the trial-10 database with the current script. The
trial-11 and rel-1 sets were written with that script, and both models of
each have arcs on 443 of their 473 pins. The two pins more than on trial-10
were not traced.


Outline and placement
=====================

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 280.26 x 140.13 um (39,272.8 um2), long side west to east
   * - Core
     - 275.94 x 137.97 um at (2.16, 1.08) um, 511 rows of 0.27 um
   * - Utilization
     - 53.5% at the floorplan, cells and macros together (53.1% in version 1.0)
   * - Macros
     - 12 SRAMs inside the core, each with a 2 um halo

The block is placed in R0, with the FFT to its west, the MAC to its east and
the APB fabric to its north, because every interface sits on the edge that
faces its neighbour. We suggest a halo of 2 um around the block, as the
block keeps around its own SRAMs, so that chip cells leave room to reach the
pins. The
``clk_root`` pin lies inside the die, on M5 from y 0 to 0.5 um at x
140.13 um. (The pin shape of the earlier run trial-11 reached 0.25 um below
the south edge.)

The specification derives the outline from version 1.0's frozen netlist,
and later revisions keep it.


Pins
====

Signal pins are 24 nm wide on the kit's tracks, on M4 on the west and east
edges and on M5 on the north and south edges. Coordinates are from the
block's lower left corner. The table gives version 1.0's pins; revision
1.2 moves pins within the same edge regions (see Revision 1.2).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span um
     - Ports
   * - West
     - M4
     - y 3.8 to 119.0
     - ``in_*`` (154 pins), ``qphase_in`` at y 22.3
   * - East
     - M4
     - y 47.2 to 93.0
     - ``rec_*``, ``tap_*``, ``qphase_out`` (197 pins)
   * - North
     - M5
     - x 81.9 to 89.7
     - ``apb_*``, ``pclk``, ``presetn`` (83 pins)
   * - South
     - M5
     - x 137.8 to 141.5
     - ``clk_root`` at x 140.13, ``rst_n``, ``scan_clk``, ``scan_mode``,
       ``scan_en``
   * - South
     - M5
     - x 22.2 to 23.7
     - ``scan_in[15:0]``
   * - South
     - M5
     - x 190.6 to 229.5
     - ``scan_out[15:0]``


Routing over the block
======================

Inside the block, signals route on M2 to M7. M7 carries only 495 um of the
499,173 um of signal wire. M1 holds the cell rails, and M5 to M9 carry the
power grid. M8 and M9 hold nothing but the grid's straps, which are also the
supply pins. Between their VDD and VSS strap pairs, M8 and M9 leave channels
of 16.8 um every 21.6 um.

The abstract obstructs M1 to M7 over the whole outline and has no
obstruction on M8 and M9, so a chip route on those layers can cross the block
in the channels between the strap pairs. It must keep its spacing to the
straps and cannot drop a via to M7. The views script takes this from the
database. It collects every shape above M7 (supply wires and vias, signal
wires and cells) and obstructs each one that no pin of the abstract
contains. In trial-10 all 586 such shapes, the 40 straps and the M8 and M9
metal of the 182 V7 and 182 V8 arrays on them, lie inside the straps. The
views script of rel-1 printed the same count: 586 shapes above M7 lie inside
pins, 0 are obstructed.

The M8 straps cover 6,181 um2 and the M9 straps 5,740 um2 of the die's
39,273 um2, so 84% of M8 and 85% of M9 are open above the block. We read the trial-10 GDS
with KLayout and found every one of its 378 M8 and 208 M9 shapes inside the
supply pin rectangles of the abstract.


Power
=====

The supply pins are the block's M8 and M9 straps, 1.6 um wide at a pitch of
21.6 um for each net. The chip's grid connects to them from above or by
abutting straps on the same tracks.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Positions um
   * - VDD
     - M9, vertical
     - 13, y 1.07 to 139.06
     - x 10.56 + 21.6 k, k = 0 to 12
   * - VSS
     - M9, vertical
     - 13, y 1.07 to 139.06
     - x 7.36 + 21.6 k, k = 0 to 12
   * - VDD
     - M8, horizontal
     - 7, x 2.16 to 278.10
     - y 7.48 + 21.6 k, k = 0 to 6
   * - VSS
     - M8, horizontal
     - 7, x 2.16 to 278.10
     - y 4.28 + 21.6 k, k = 0 to 6

Below them the grid has M7 straps at the same pitch, M6 and M5 straps every
5.4 um, and M1 and M2 rails on the cell rows. The specification sizes each
level.

The block draws 53.5 mW on the workload run of the block testbench, about
76.4 mA at 0.7 V (an estimate, with the SRAM power taken from the
specification). The sign-off IR analysis feeds the block at its M9 straps
and finds a worst static drop of 8.35 mV on VDD and 8.29 mV on VSS, 1.19% of
0.7 V. The limit is 3% per rail (21 mV) from the chip's supply to any cell,
and the drops of the chip's grid and the block's grid add. The chip's grid
may therefore drop at most 12.6 mV (1.81%) up to the block's M9 straps, on
each rail, and every one of the 13 M9 straps of each net must be connected,
since the analysis assumed all of them fed.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Defined in the SDC on
   * - ``clk_root``
     - port, chip DSP PLL
     - port ``clk_root``
   * - ``clk_half``
     - divide by 2 of ``clk_root``
     - ``u_clock_reset.u_mux_half.u_cell/Y``
   * - ``clk_quarter``
     - divide by 4 of ``clk_root``
     - ``u_clock_reset.u_mux_quarter.u_cell/Y``
   * - ``pclk``
     - port, APB fabric
     - port ``pclk``
   * - ``scan_clk``
     - port, tester, ``shift`` only
     - ports ``scan_clk`` and ``clk_root``

``clk_root`` enters in the middle of the south edge, between the two southern
pairs of store banks. The clock generator (the two divider flops and the
flop that arms them), the four scan clock muxes and the reset synchronizers
sit in a 20 um high region beside the pin. The generator takes its own short
tap of the port (43 ps at SS), and every register tree starts at the output
of its mux. The divided clocks are generated clocks of ``clk_root`` on their
mux outputs, so the chip sees only ``clk_root`` and ``pclk``.

The chip must deliver ``clk_root`` from the same PLL output that clocks the
FFT and the MAC, and the FFT and the MAC must divide their own
``clk_quarter`` from that root in phase with ours. The dividers start on
``qphase_in``, a ``clk_root`` strobe from the FFT that is high in the root
cycle ending with the FFT's ``clk_quarter`` rising edge, so our quarter
edges fall on the FFT's after every reset. The generator samples
``qphase_in`` on its early tap, about 275 ps before the root registers, so
the strobe has that much less setup time and that much more hold time than
at a root register. Its budget of 0.30 ns, counted from the root register
mean like every other budget, is met at every corner with that offset.
``qphase_out`` gives our own phase to the east side in the same form.

The chip balances its trees against the block's mean sink arrivals, counted
from the block's clock pin:

.. list-table:: Mean (latest) sink arrival in ps, ``func``
   :header-rows: 1

   * - Tree
     - SS
     - FF
   * - ``clk_root`` registers
     - 317.6 (336.9)
     - 191.5 (206.3)
   * - ``clk_half``
     - 327.8 (342.2)
     - 196.6 (209.9)
   * - ``clk_quarter``
     - 336.1 (369.7)
     - 211.3 (243.0)
   * - ``pclk``
     - 310.4 (311.6)
     - 185.5 (186.7)

In ``shift`` the scan clock reaches every tree through its mux, and the half
and quarter trees through a short buffer chain (``clock_delay``) that stands
in for the divider, so the trees keep their offsets. The tester drives
``clk_root`` in step with ``scan_clk``, because the generator runs on the raw
``clk_root`` and is on no chain. ``pclk`` is asynchronous to every other
clock, and ``scan_clk`` is used in ``shift`` alone.


Port timing
===========

Every port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The SDCs carry that convention as a
reference pin, the register clock pin nearest the mean (for example
``u_ingress.held_slot[0]_reg/CLK`` for ``clk_quarter``). A west input with
its 1.6 ns budget must therefore be valid at the pin 1.6 ns after
``clk_quarter`` reaches our registers, which is about 1.94 ns after the
``clk_root`` edge at our clock pin at SS (336.1 ps plus 1.6 ns). An FFT whose
quarter registers are clocked earlier than ours gains the difference.

The budgets of the ports in ``func`` are in the interface description and
the specification's port table, with the drive and load they assume. In
``shift`` every port has the tester's budget of 2.0 ns on ``scan_clk``.
Besides the port budgets, the SDCs bound ``rst_n`` by one ``clk_quarter``
period, ``presetn`` by one ``pclk`` period, ``scan_out`` in ``func`` by one
root period, and the APB crossing by one ``clk_quarter`` period in each
direction, each with its reason. The block meets setup and hold in both modes
at SS, TT and FF under the sign-off timing run of rel-1, with +28.2 ps of
setup slack in ``func`` at SS and +6.42 ps of hold slack at FF.


Resets
======

``rst_n`` resets the three DSP domains and ``presetn`` the APB slave. Both
are active low, assert at once and release through synchronizers. The
specification defines what each of them does alone, so they may be applied
and released in either order.

After ``rst_n`` rises the generator arms within two root cycles and waits
for ``qphase_in``. ``clk_root`` must run and the FFT must send ``qphase_in``,
or the dividers never start and the DSP domains stay in reset. The root
domain leaves reset 12 root cycles after the dividers start, and the block is
ready within 32 root cycles of ``rst_n`` rising. ``presetn`` needs ``pclk``
running. While the DSP domains are in reset, ``rec_valid`` and ``tap_valid``
are low, groups on the west inputs are dropped and APB accesses to the DSP
registers end with ``apb_pslverr``. Software polls ``DSP_STATUS`` before it
writes the slot tables.


Test
====

.. list-table::
   :header-rows: 1

   * - ``scan_mode``
     - ``scan_en``
     - Mode
   * - 0
     - 0
     - ``func``
   * - 1
     - 1
     - ``shift``, every flop on ``scan_clk``
   * - 1
     - 0
     - capture on ``scan_clk`` in every domain

``scan_mode`` is static. Sixteen chains run from ``scan_in[15:0]`` to
``scan_out[15:0]`` through 11,882 scan flops, 743 flops each and 737 on
chain 15. The chains are stitched by location within each tree, in the order
root, half, quarter and APB. Where a chain passes from one tree to the next
(chains 7, 8 and 15) a lockup latch (``scan_lockup_0`` to ``scan_lockup_2``,
``DLLx1``, open while the launching clock is low) holds the bit for half a
cycle. The kit's scan flops have only an inverted output, so a chain may
invert between cells. ``scan_chains.txt`` of the hand-off set lists every
chain in shift order, one line a chain with its index, its length and its
flops from ``scan_in`` to ``scan_out``. The clock generator, the
reset synchronizers and the two-flop synchronizers are on no chain.


Revision 1.1
============

Revision 1.1 changes the register map only. A write to ``BUSY_COUNT``,
``FULL_COUNT`` or ``ABORT_COUNT`` now clears that counter and ends without
``apb_pslverr``, and ``ID`` reads ``0x41524E02``. Software that has to work
with both revisions can tell them apart by bits 7:0 of ``ID``. Everything the
chip places, powers, clocks or times against stays as in version 1.0: the
outline, the pins and their order, the macros, the power grid, the clock
trees and every cell of version 1.0 other than the 316 that the change
removed keep their places, which the revision's sign-off run checks
against version 1.0's database (``frozen``).

The revision is built as an ECO on version 1.0's database, which
``make revision-1-1`` builds first where it is missing. ``make handoff-1-1``
writes the same set of files as version 1.0's into
``build/arabis_rng_1_1/handoff``.
The Liberty models, the SPEF, the netlist and the GDS change with the 488
added and 316 removed cells and the nets routed again. The block's worst
slack moves by less than 2 ps (``make timing-report`` on rel-1's and on
run eco11-2's database):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0 / 1.1 (ps)
     - Hold, 1.0 / 1.1 (ps)
   * - ``func``, SS
     - +28.16 / +28.15
     - +25.35 / +25.35
   * - ``func``, FF
     - +190.18 / +190.41
     - +6.42 / +6.99
   * - ``shift``, SS
     - +4,285.84 / +4,287.69
     - +15.28 / +14.77
   * - ``shift``, FF
     - +4,437.28 / +4,438.58
     - +8.19 / +7.89


Revision 1.2
============

Revision 1.2 keeps revision 1.1's register map, ports and ``ID``
(``0x41524E02``) and changes behaviour only where the specification now
states it: the store decision at a MAP start that starts a search, the pass
flag of a probe list entry, the APB crossing after a DSP reset, the stop of
the dividers on a root edge after ``rst_n`` falls, and the SRAM enable block
during reset (design review R26 to R30). Software sees the difference in
``BUSY_COUNT`` and ``STATUS`` around such a MAP start, and in an APB write
met by ``rst_n``, which now changes nothing when it ends with
``apb_pslverr``. It cannot tell revision 1.2 from 1.1 by ``ID``.

The revision is laid out anew from synthesis with version 1.0's floorplan,
pin, power grid and clock scripts and the same ports and macros (run r12-4).
It keeps version 1.0's outline: 511 rows, die 280.26 x 140.13 um
(39,273 um2), with the twelve SRAMs at version 1.0's places and
orientations. The pins keep their edges, layers and regions, but not their
positions: the pin script places the signal pins after a first placement of
the revision's own cells, so 435 of the 471 signal pins lie elsewhere on
their edge than in version 1.0 (6.2 um apart at the median, 64.7 um at most,
``in_symbol[4]``, against version 1.0 rebuilt through placement at commit
2990cc0, whose pins match the Pins table). Where the Pins table differs for revision 1.2:

.. list-table::
   :header-rows: 1

   * - Pins
     - Version 1.0
     - Revision 1.2 (r12-4)
   * - North, ``apb_*``, ``pclk``, ``presetn``
     - x 81.9 to 89.7
     - x 77.8 to 89.7
   * - West, ``in_*``
     - y 3.8 to 119.0
     - y 1.1 to 119.0
   * - ``qphase_in``
     - y 22.3
     - y 22.5
   * - ``qphase_out``
     - y 85.9
     - y 51.3
   * - South, ``clk_root``, ``rst_n`` and the scan controls
     - x 137.8 to 141.5
     - x 137.8 to 140.9, ``clk_root`` still at x 140.13
   * - South, ``scan_out[15:0]``
     - x 190.6 to 229.5
     - x 190.6 to 196.1

The supply straps, the ``clk_root`` pin and the east span of ``rec_*`` and
``tap_*`` (y 47.2 to 93.0) are unchanged. The cell placement, the clock
trees, the netlist, the SPEF, the Liberty models and the GDS are new, and
the chip must take the revision's own abstract LEF and route to its pins.
``make handoff`` writes its hand-off set into
``build/arabis_rng/handoff`` as for version 1.0.
