==================================================
Revision 1.2: five fault mends and a new layout
==================================================

Revision 1.2 mends five faults of revision 1.1 (design review R26 to R30)
and is laid out anew from synthesis. Its sources are version 1.0's RTL with
revision 1.1's counter clear folded in (commit e7ccf7d, which applies
``eco/1_1/counter_clear.patch`` to ``rtl/``, ``model/`` and ``tb/``) and the
mends below. The mends reach the clock generator and the enables of all
twelve macros, so a new layout was simpler and safer than a functional ECO
on revision 1.1's database, which this machine did not hold.

The mends
=========

.. list-table::
   :header-rows: 1

   * - Review row
     - RTL change
     - Seen failing on e7ccf7d's RTL
     - After the mend (commit d809368)
   * - R26, store decision at a MAP start
     - ``probe_list``: the search test uses the group's discards alone, and
       the store decision sees ``searching`` when an averaging store meets
       ``in_map_start``
     - run ``map_start_search``: ``BUSY_COUNT after the start of MAP B reads
       0x00000000 (expected 0x00000001)``, ``STATUS ... reads 0x00000035
       (expected 0x00000029)``, BENCH FAIL (12 errors)
     - BENCH PASS
   * - R27, stale pass flag
     - ``rotator_bank``: ``root_reset`` and ``search_done`` clear every
       entry's passed flag, metric and timing
     - run ``stale_entry``: ``search record mismatch: got search modem 160
       det 1 h 1 fine 32 ..., expected ... det 0``, then eight unexpected
       tap beats, BENCH FAIL (11 errors)
     - BENCH PASS
   * - R28, APB write after a short ``rst_n``
     - ``apb_regs``: the quarter side takes no request after its reset until
       the ``pclk`` side's ``dsp_reset_seen`` flag arrives through a new
       two-flop synchronizer
     - run ``apb_short_reset``: ``rst_n from 2.7 to 7.6 ns into a THRESHOLD
       write: pslverr 1, then THRESHOLD reads 0x00002222 (expected pslverr
       1, 0x0000ff00)``, BENCH FAIL (146 errors); APB unit testbench 665 of
       13,891 checks failed
     - BENCH PASS; unit testbench 13,891 passed
   * - R29, ``rst_n`` into the macro pins
     - ``clock_reset``: root register ``macro_block``, set on the stop edge
       and released on the first root edge after the start, gates the
       enables of the slot tables, estimate banks and result tables in place
       of ``!quarter_reset``
     - own check ``reset_paths``: 8 pins of ``u_result0`` and ``u_result1``
       (enable, write, address, data) reached from
       ``u_clock_reset.u_quarter_sync.stage``
     - ``reset_paths: 1 passed, 0 failed`` (750 end pins)
   * - R30, ``rst_n`` into the divider D inputs
     - ``clock_reset``: ``u_arm_sync`` keeps one asynchronous stage and a
       plain ``clk_root`` flop ``arm_reset`` follows it, so ``run_next`` and
       ``running`` change on root edges only; the half and quarter reset
       synchronizers take ``rst_n && !arm_reset``
     - own check ``reset_paths``: both divider D inputs reached from
       ``u_clock_reset.u_arm_sync.stage``
     - ``reset_paths`` passes; ``divider_edges: 12 passed, 0 failed`` with
       the start cycles of every release equal to e7ccf7d's

The three runs were written from the specification by an engineer who did
not write the RTL, before the RTL mends existed. They are extra bench runs,
since the bench of design.json holds its twelve runs, the most allowed. The
failing column is ``signoff run signoff/arabis_rng.toml -j 4 --only
lock,design,bench,coverage`` with ``rtl/`` taken from e7ccf7d and the rest
of the tree at 05c82fe: the coverage check failed on the extra run
``map_start_search`` (``SIGNOFF FAIL ... failed: coverage``), and the three
run logs end in BENCH FAIL. On d809368 the same command passed (lines
97.5%, branches 97.0% by the design's own bench alone) with all eight extra
runs at BENCH PASS. ``reset_paths`` was written for this revision and seen to
fail on e7ccf7d's RTL and on ``tests/cases/async_result_enable.patch``
(``make check-faults``).

The divider stop now lands on a root edge, so the dividers may make one
last edge on the first root edge after ``rst_n`` falls, which version 1.0
did not. ``divider_edges`` and the clock generator's unit testbench judge
that last edge like a running one (on a root edge and on the FFT's edge),
and the specification states it.

Mutants on d809368: all 28 of 30 and control 18 of 20 caught, survivors in
runs/bench_mutants.rst.

Found and not mended
====================

- With ``pclk`` far below its 100 MHz (25 MHz in a scratch stress of the
  APB unit), two short ``rst_n`` pulses closer than about four ``pclk``
  periods still let a write act after it ended with ``apb_pslverr`` (79 of
  5,811 trials): the quarter side can clear its wait on a flag left from the
  first pulse. At 100 MHz, 3,000 such pairs gave none. A round trip started
  by the quarter side would close it.
- If repeat 0 of a stored probe loses a block to a lower-index slot, later
  repeats add to whatever that estimate word held. The specification now
  leaves such estimates undefined (Matching).
- The unit testbenches had no make rule (``unit-tests`` had no recipe),
  and the APB and ingress unit testbenches did not compile against
  revision 1.1's ports until this revision. Since 214c00a ``make
  unit-tests`` runs all ten (``unit tests: 10 passed, 0 failed`` in 74 s),
  after three of them were brought up to date (a doubled declaration in
  ``ingress_tb``, the model self-test's count after a search-starting MAP
  start, a ``rst_n`` in the smoke test that never fell), and CI runs it
  since a327c9d.
- The arm flop ``arm_reset`` resolves the asynchronous assertion of
  ``rst_n`` in one flop, with about 600 ps before the divider D inputs.

Run r12-1: the layout
=====================

``make final THREADS=8`` at d809368 in this checkout, with ``build/`` an empty
cache folder, from synthesis. Figures at the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 19,050.8 um2 of cells (``Chip area for module '\arabis_rng'``)
   * - placement (``4_place``, after repair)
     - +12.7 ps setup, -10.5 ps hold before the trees, 20,255 um2, 53%
   * - clock trees (``6_cts``)
     - +13.0 ps setup, +24.4 ps hold, 21,257 um2, 56%
   * - global route with repair (``7_groute``), ``func`` at SS and FF
     - +9.7 ps setup at SS, +10.1 ps hold at FF, 21,277 um2
   * - detailed route, iteration 0
     - 26,645 violations (version 1.0's rel-1: 26,905)
   * - detailed route
     - 0 violations after iteration 5, 40.7 minutes, peak 35.8 GB, 497,987 um
   * - ECO rounds and route (``9_eco``)
     - +25.2 ps setup, 4 buffers; 48 open nets routed (321, 89, 3, 0)

The whole flow took 1 hour 44 minutes, 22:31 to 00:15, at eight threads.

Sign-off of r12-1
-----------------

``make signoff SIGNOFF_ARGS=--record`` at aa54be4 (no stage rebuilt, since
no flow input had changed since d809368):

::

    FAIL  crossings    7 of 8 items passed, 418 s
            fail reset/rst_n: u_clock_reset.arm_reset_reg: matches no crossing that an earlier entry has not taken
    FAIL  clocks       14 of 16 items passed, 1231 s
            fail slew/func/TT: 68.381 ps (at most 60), search_record_taken_reg/CLK; 1 of 11911 pins over
    SIGNOFF FAIL arabis_rng (not signed off): 26 passed; failed: crossings, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +25.2 ps in ``func`` at SS, hold +4.7 ps
(``shift`` at SS) and +8.4 ps (``func`` at FF), recovery +440 ps and removal
+25 ps at FF on the new path from ``arm_reset_reg`` to the divided reset
synchronizers, static IR drop 1.23% (8.60 mV), 53.4 mW on the workload run,
routing, DRC (79 of 392 windows) and LVS clean, gate-level simulation 24 of
24, ``rtl`` with 10,939 of 11,986 registers proved and 64 random runs
without a difference. Every own check passed: ``divider_edges`` 12 of 12,
``reset_xcheck`` 15 of 15, ``reset_paths``, ``clock_report`` 40 of 40,
``slvt_share`` (13.3% of 272,060 cells), ``utilization`` (52.8%) and
``scan_shift`` 16 of 16.

The crossings entry named ``arm_reset_reg``, the plain ``clk_root`` flop
behind the arm synchronizer, which is no crossing; the entry lost the name
(1b239e2). A run of that check alone then showed the real fault:

::

    fail reset/rst_n: rst_n to u_clock_reset.arm_async_reset_reg: stage 1 of 2 (u_clock_reset.arm_async_reset_reg)
         must feed one flip-flop of its own clock and nothing else, and feeds phase[0]_reg, phase[1]_reg, qphase_out_reg and 4 more

The first stage feeds ``started`` (``running && !arm_reset &&
!arm_async_reset``), which holds ``qphase_out`` low from the first root edge
after ``rst_n`` falls, because the dividers can make their last edge there.
At the release ``running`` is low and masks the stage, so no metastable value
reaches those registers, but the structure breaks the check's rule. A
mend needs the stop one root edge later so that ``qphase_out`` can follow
synchronous signals alone. It has not been laid out.

The clock pin was a register that the tree builder hung on an upper net of
the quarter tree, ``clknet_5_29__leaf_quarter_clk``, 76 um from its driver
(``clkbuf_5_29__f_quarter_clk`` at (102.1, 77.5) um, the register at
(169.0, 86.4) um). Every other register on an upper net sits within 5 um of
its driver. The ECO rounds now move such a register to its tree's nearest
leaf net (1b239e2).

Run r12-2: the ECO stage again
==============================

At 1b239e2 ``make final THREADS=8`` in the same build folder ran the ECO
stage and the final stage again from r12-1's routed database, 00:54 to
01:31, since ``flow/eco.tcl`` had changed. The first round moved the
register:

::

    ECO: search_record_taken_reg moves from clknet_5_29__leaf_quarter_clk to clknet_leaf_260_quarter_clk, 46.5 um away

The ECO route then had 49 open nets and ended with no violation (335 at
iteration 0). ``make signoff SIGNOFF_ARGS=--record`` at 1bb5450 rebuilt no
stage and gave:

::

    PASS  clocks       16 of 16 items passed
    FAIL  crossings    7 of 8 items passed, 408 s
            fail reset/rst_n: rst_n to u_clock_reset.arm_async_reset_reg: stage 1 of 2 (u_clock_reset.arm_async_reset_reg) must feed one flip-flop of its own clock and nothing else, ...
    SIGNOFF FAIL arabis_rng (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed (``scan_shift`` 16 of 16 over 11,883 scan flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - r12-1
     - r12-2
   * - Worst clock pin slew at TT
     - 68.4 ps (1 pin over 60)
     - 32.2 ps
   * - Quarter tree latest sink at SS
     - 363.7 ps
     - 345.5 ps
   * - Quarter tree skew at SS
     - 45.2 ps
     - 26.2 ps
   * - Setup, ``func`` at SS
     - +25.2 ps
     - +25.2 ps
   * - Hold, worst
     - +4.7 ps
     - +4.6 ps
   * - Wire
     - 497,943 um
     - 497,914 um

The moved register was the quarter tree's latest sink. ``runs/signoff.csv``
holds r12-2's figures. Not run on r12-2: ``make handoff`` and the
timing report of each mode and corner in a session of its own.

The arm synchronizer mend (8f97ef3)
===================================

The crossings miss needs the divider stop one root edge later, so that
``qphase_out`` can follow synchronous signals alone. A second plain flop
(``arm_reset && arm_stop``) was tried first and broke on a pulse that meets
no root edge: ``arm_reset`` is then high for one cycle only, the product is
never true, and the dividers never stopped while ``phase`` dropped. The
mend instead lets the ``running`` flop carry running dividers one edge
further (``run_next = running || (qphase_in && !arm_reset)``, ``running <=
run_next && !arm_reset``), drops the asynchronous term from ``started``, sets
``macro_block`` on the second root edge when no divided clock rises there
and on the third otherwise, and adds ``arm_hold`` so that the divided
synchronizers stay set through a last divided edge after such a pulse.

On the merged sources: ``signoff run ... --only lock,design,bench,coverage``
passed (bench 17 of 17 items, coverage 3 of 3 with the eight extra runs),
``divider_edges: 12 passed, 0 failed`` with the start
counts of every release unchanged, ``reset_xcheck: 15 passed, 0 failed``,
``reset_paths: 1 passed, 0 failed``, ``faults: 15 passed, 0 failed`` (the
free-start patch was written again against the new ``run_next`` line),
and the clock generator's unit testbench 9,509 checks passed with a new
monitor that ``macro_block`` never changes on a divided edge (it fails 16
times with the phase term removed). The divider-edge testbench now judges
``qphase_out`` in every cycle, including the one in which ``rst_n`` falls,
and starts checking on the fourth root edge after power-up instead of the
third, since the stop comes one edge later. Not run on it: layout, the
crossings check and any timing.

Run r12-3: the arm synchronizer mend laid out
=============================================

The flow of 8f97ef3's sources ran to global routing in a scratch clone
(01:35 to 02:10) and stopped there with the session. The clone's build
folder then served this checkout's, since no flow input differs between
the clone and 66e0669 (only documents do), and ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` at 66e0669 ran detailed routing onwards, 02:57 to
05:20. Synthesis gave 19,337.5 um2 and 109,184 cells against r12-1's
19,050.8 um2 and 106,267. The clock generator change itself is a handful of
gates, and the rest is ABC mapping the whole flat netlist differently (617
more NOR2x1, 638 more OAI21x1, 186 fewer AO22x1). The core, sized from the
netlist at 53%, grew with it.

Detailed routing had 27,385 violations at iteration 0 and none after 51.9
minutes (peak 36.7 GB). The ECO stage moved one register 3.3 um to a leaf
net, its route had 10 open nets and ended clean (114, 16, 1, 1, 0). Sign-off:

::

    FAIL  crossings    8 of 9 items passed, 274 s
            fail pending/reset/rst_n: nothing fails under the pending row arabis_rng:crossings:reset/rst_n: remove the row
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 39576 (at most 39300)
    SIGNOFF FAIL arabis_rng (not signed off): 26 passed; failed: crossings, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossings check found no fault, so the mend holds and the pending row
went. Setup was +39.5 ps in ``func`` at SS, hold +4.9 ps (``func`` at FF,
``macro_block_reg`` to an estimate bank's ``ce_in``), and the new reset paths
were timed: recovery +153.6 ps at SS from ``arm_reset_reg`` to the quarter
synchronizer, removal +56.2 ps at FF from ``arm_hold_reg`` to
``half_reset_reg``. Clock slew at TT 35.0 ps, IR drop 1.21%, 53.7 mW, wire
504,628 um. Every own check passed (SLVT 17.0%, utilization 52.8%, scan
shift 16 of 16).

The die of 39,576 um2 (281.34 x 140.67 um) broke the area limit. Since a
revision of a placed block must keep its outline for the chip's floorplan
anyway, the floorplan now keeps version 1.0's 511 rows (280.26 x 140.13 um,
39,273 um2) instead of sizing the core from each netlist (6d2e882). With
r12-3's netlist that starts at 53.5%.

Run r12-4: sign-off
===================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 6d2e882 in the same
build folder, 05:21 to 07:42. Synthesis ran again, since the floorplan
setting lives in the file that synthesis reads too, and gave the same
19,337.5 um2. The floorplan printed ``core 275.940 x 137.970 um,
utilization 53.5%``. The flow reached ``10_final`` at 07:10: setup +46.6 ps
after placement, +10.0 ps at global route, detailed routing 27,149
violations at iteration 0 and none after 47.1 minutes (peak 36.9 GB), the
ECO route 10 open nets and no violation.

::

    PASS  crossings    8 of 8 items passed
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS arabis_rng: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r12-3 (513 rows)
     - r12-4 (511 rows)
   * - Die
     - 39,576 um2
     - 39,273 um2
   * - Setup, ``func`` at SS
     - +39.5 ps
     - +33.9 ps
   * - Hold, worst
     - +4.9 ps
     - +7.7 ps
   * - Removal, ``arm_hold_reg``, FF
     - +56.2 ps
     - +34.3 ps
   * - Clock slew at TT
     - 35.0 ps
     - 37.1 ps
   * - Wire
     - 504,628 um
     - 505,079 um
   * - IR drop
     - 1.21%
     - 1.19%

Own checks on the same database: ``divider_edges`` 12 of 12,
``reset_xcheck`` 15 of 15, ``reset_paths`` 1 of 1, ``clock_report`` 40 of
40 (root 338.5 ps of 350 at SS), ``slvt_share`` 16.9%, ``utilization``
53.2% at global placement, ``scan_shift`` 16 of 16. runs/signoff.csv holds
r12-4's figures. Not run on r12-4: ``make handoff``, the release run and
the timing report of each mode and corner in a session of its own.


Pins of r12-4 against version 1.0
=================================

``make place THREADS=8`` on a checkout of commit 2990cc0 (version 1.0)
rebuilt version 1.0 through placement. Its pin spans match the integration
notes' Pins table (north x 81.9 to 89.7, west y 3.8 to 119.0, ``qphase_in``
at y 22.3, ``scan_out`` x 190.6 to 229.5). A short OpenROAD script (not in
the repository) listed every pin box and macro location of that database
and of r12-4's ``10_final.odb``:

- the twelve macros: same locations and orientations;
- the supply pins: same boxes;
- signal pins: 36 of 471 at the same box, 435 moved along their edge,
  6.24 um at the median and 64.7 um at most (``in_symbol[4]``), 190 by more
  than 10 um.

The pin script places the signal pins after a first global placement, so
their positions follow each netlist. The integration notes (Revision 1.2)
give the changed spans.


Scratch stress: two short rst_n pulses around a write
======================================================

A scratch bench (not in the repository) built on the APB unit testbench
drove a ``THRESHOLD`` write with its setup phase at t = 150 ns and two
``rst_n`` pulses, the first starting at a random time in 0 to 170 ns, each
0.1 to 21.3 ns wide, 1 to 150 ns apart, and counted refused writes whose
value was in ``THRESHOLD`` after the resets:

.. list-table::
   :header-rows: 1

   * - ``pclk`` period
     - Trials
     - Refused
     - Refused and acted
   * - 9.5 ns
     - 20,000
     - 14,644
     - 0
   * - 10 ns
     - 20,000
     - 14,325
     - 0
   * - 10.5 ns
     - 20,000
     - 14,804
     - 0
   * - 12 ns
     - 15,000
     - 11,545
     - 0
   * - 14 ns
     - 15,000
     - 12,181
     - 0
   * - 20 ns
     - 2,000
     - 1,798
     - 2
   * - 40 ns
     - 2,000
     - 1,993
     - 6

A grid at 14 ns around one known case (pulse 1 of 3.4 ns starting 63 to
59.1 ns before the setup phase, pulse 2 of 0.14 ns from 0.5 ns before to
3.4 ns after it, 100 ps steps) gave 126 acted of 1,600. Wider grids at
9.5 to 14 ns were stopped unfinished and gave no figure. The interface's
port table therefore gives ``pclk`` as 9.5 to 10.5 ns.
