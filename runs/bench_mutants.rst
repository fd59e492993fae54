=======================================
Bench against the surviving mutants
=======================================

The last mutants run on this RTL passed its bars at 28 of 30 (all) and
16 of 20 (control), with six survivors. We traced each one to the ports.
Three change what the ports show, and the bench now catches them. The other
three cannot change any port under inputs that the specification allows, and
they stay.

Caught now
==========

.. list-table::
   :header-rows: 1

   * - Survivor
     - What changes at the ports
     - Bench change
   * - ``clock_delay.sv:14``, ``chain[1]`` stuck at 1
     - In scan mode ``clk_half`` and ``clk_quarter`` never rise, so the DSP
       domains stay in reset and every APB access behind the crossing fails.
     - New run ``scan_clock``. It sets ``scan_mode`` with ``scan_en`` low and
       ``scan_clk`` running, releases ``rst_n``, and then requires
       ``DSP_STATUS`` to clear and ``THRESHOLD``, ``RESULT`` and
       ``NEXT_TABLE`` to be written and read back. It then returns to
       ``func`` and sends a slot.
   * - ``ingress.sv:286``, ``access_state == ACCESS_IDLE`` stuck at 1
     - A ``NEXT_TABLE`` write that reaches the table in the swap cycle is
       refused with ``apb_pslverr``, but is written again in the next cycle,
       when the commit bit has cleared, into the table that has just become
       next.
     - ``swap_race`` also sweeps a ``NEXT_TABLE`` write past a MAP start, one
       quarter cycle per step. Each write starts 1 ns after a ``pclk`` edge
       that falls 1.0 to 1.25 ns after a quarter edge, so it reaches the
       table a fixed number of quarter cycles later and one step always
       lands in the swap cycle. Both tables are read back against the
       model after every step.
   * - ``apb_regs.sv:144``, ``dsp_in_reset`` stuck at 0
     - An access to the DSP domains during ``rst_n`` is refused one
       ``pclk`` cycle late, in its third cycle.
     - ``apb_reset`` requires the refusal in the second cycle, as the
       interface now states.

The sweep in ``swap_race`` needs the phase rule. Started on a fixed pclk
count instead, the writes drifted against ``clk_quarter`` (the bench's
``clk_root`` period is 0.888 ns at 1 ps resolution, so 16 pclk cycles are not
exactly 45 quarter cycles), the swap moved two cycles between neighbouring
steps and no step met the swap cycle.

Left surviving
==============

``ingress_gearbox.sv:56``, ``est_match`` stuck at 1. The detector then
accumulates estimates that match no slot. Its accumulators restart on
``term_first``, which comes from ``est_first`` (already qualified by the
match in ingress), and the sums are taken into the held registers at
``slot_done``, before the term of the estimate after ``est_last`` is added.
An unmatched estimate can only fall between two slots, because the FFT
delivers each symbol of a channel as one run of consecutive groups from
index 0, and every group of a run between a slot's first and last group
matches that slot or a lower descriptor. The tags are taken with
``est_last``, which is qualified by the match too. No record changes.

``egress.sv:251``, ``result_read`` loaded when ``result_access`` is low
instead of high. ``result_read`` is used only in the cycle after
``result_access``, and it then holds ``!result_write`` from the cycle
before the access instead of from the access cycle. ``result_write`` is
``apb_regs``' ``access_write``, which changes only on the edge from
``QUARTER_IDLE`` to ``QUARTER_DECODE``. ``result_request`` rises on the edge
that leaves ``QUARTER_DECODE`` and falls with ``result_done``, so the cycle
before any access is ``QUARTER_DECODE`` or ``QUARTER_RESULT`` of the same
access, with the same ``result_write``.

``apb_regs.sv:222``, ``access_wdata`` taken whenever ``request_synced`` is
high, not only in ``QUARTER_IDLE``. ``request_wdata`` changes only on the
``pclk`` edge that raises ``request``, which needs ``acknowledge_synced``
low. In normal operation that means the quarter side has already seen the
old request fall and gone back to ``QUARTER_IDLE``. After ``presetn``, which
clears ``acknowledge_synced``, the new request rises three ``pclk`` cycles
(about eight quarter cycles) after the old one fell. By then the quarter
side is back in ``QUARTER_IDLE``, since it leaves ``QUARTER_ANSWER`` as soon
as it sees the request low and a table or result access waits at most one
cycle for ingress or egress. After ``rst_n`` the quarter side is reset before
it runs again. So every extra capture loads the value that is already
there.

Result
======

``signoff run signoff/arabis_rng.toml -j 4 --only lock,design,bench,coverage,mutants``
at commit cd0ee72, with the same RTL and the same draw:

::

    PASS  bench        17 of 17 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 95 s
    PASS  mutants      2 of 2 items passed, 511 s
            note: survivor 16 (all): rtl/ingress_gearbox.sv:56: u_ingress.u_gearbox.est_match stuck at 1
            note: survivor 93 (control): rtl/egress.sv:251: u_egress.result_access inverted ...
            note: survivor 106 (control): rtl/apb_regs.sv:222: 'quarter_state == QUARTER_IDLE' stuck at 1 ...

and in its report, for the two draws:

::

    all      29 of 30 caught (0 others proved equivalent, 1 set aside)
    control  18 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs
     - 11
     - 12
   * - Mutants, all draw
     - 28 of 30
     - 29 of 30
   * - Mutants, control draw
     - 16 of 20
     - 18 of 20
   * - Lines, branches
     - 97.4%, 96.9%
     - 97.4%, 96.9%

The twelve runs take under a second of wall time together. Gate-level
simulation of the new runs on the synthesized and routed netlists was not
run here, because it needs the flow's databases.

Revision 1.2
============

``signoff run signoff/arabis_rng.toml -j 5 --only lock,design,bench,coverage,mutants``
on the revision 1.2 RTL (commit d809368, the sources of run r12-1) drew a
new set, since the RTL changed. Its bars passed:

::

    PASS  bench        17 of 17 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 336 s
            note: survivor 17 (all): rtl/ingress_gearbox.sv:56: u_ingress.u_gearbox.est_match stuck at 1
            note: survivor 23 (all): rtl/sram_64x28.sv:11: u_ingress.u_table0.enable stuck at 1 at pin ce_in of u_ingress.u_table0.u_macro
            note: survivor 94 (control): rtl/egress.sv:253: u_egress.result_access inverted as the condition of 'if (result_access) begin', in the logic of u_egress.result_read
            note: survivor 107 (control): rtl/apb_regs.sv:260: u_apb.request_taken stuck at 1 as the condition of 'if (request_taken) begin', in the logic of u_apb.access_wdata

In ``mutants.csv``: all 28 of 30 caught, control 18 of 20 caught and one
proved equivalent. Survivors 17 and 94 are the ``est_match`` and
``result_read`` survivors above, at new line numbers.

Survivor 107 is the ``access_wdata`` capture above. Its condition is now
``request_taken``, which adds ``!restart_pending`` to the idle state and
the synchronized request. The same argument holds: every extra capture
loads the held request that is already there, and a capture while the
quarter side waits after its reset changes no state that is read before
the request is taken.

Survivor 23 holds the enable of slot table 0 high. Its write pin is
unchanged, so it adds reads, and one write. The reads change ``table0_rdata``
in cycles in which nothing takes it: ingress takes the word only in the
cycle after its own read (``match_read``), and the APB path only in
``ACCESS_READ``, the cycle after ``apb_read``. The one write is a table
write in flight when ``rst_n`` asserts, which the stale access registers
repeat at the restart edge while ``macro_block`` would hold the enable low.
The interface lets such a write land, so no allowed input tells the two
apart. What the block guards against there is a register that went
metastable at the last quarter edge before the stop, which RTL simulation
does not show. The own check ``reset_paths`` covers the structure instead.

The same command at 7afee1d, with the arm synchronizer mend in
``rtl/clock_reset.sv``, drew the same four survivors and passed its bars
(``PASS  mutants      2 of 2 items passed, 560 s``).
