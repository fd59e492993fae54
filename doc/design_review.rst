=========================
Arabis-RNG design review
=========================

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it: traffic through every unit, limits,
errors and mode changes, and the clock, area and timing budgets. A second
review of the plan added cases R15 to R19. R26 to R30 are faults of
revision 1.1, found in simulation on legal input and in the structure of its
RTL, and mended in revision 1.2. Each row gives the failing case, how
severe it is, the fix that the specification now carries (or the reason for
none), and the testbench run or report that covers it. Testbench runs are
named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Descriptors had no symbol window and no kind, so two probes of one MAP
       (symbols 2 to 3 and 6 to 7) could not both be averaged, and a ranging
       slot listed first took 2,048 estimates of store space and pushed a
       3,840-subcarrier probe out.
     - high
     - Header words (channel 7) carry first symbol, log2 R and kind for the
       descriptors after them. Ranging slots are never stored.
     - ``probe_mix``
   * - R2
     - The probe window was one APB register, so writing the next MAP's
       window during the current MAP cut a probe with R = 4 to one repeat.
     - medium
     - The window travels in the table and swaps with it. ``COMMIT`` reads 1
       until the swap, a table write while it is set ends with
       ``apb_pslverr``, and a commit in the same ``clk_quarter`` cycle as
       ``in_map_start`` waits for the next one.
     - ``swap_race``
   * - R3
     - The kit's SRAM models OR a write into the old word, so an average over
       a stored 0x000A written with 0x0005 read 0x000F, and
       ``fakeram7_64x28`` has no model at all.
     - high
     - The project's own models overwrite on a write. The kit's models are in
       no file list.
     - ``result_race`` (two MAPs through the same store and result words),
       on RTL and netlists
   * - R4
     - An absent modem's probe (noise only) was still searched and gave 480
       beats of saturated taps, and kept the store busy twice as long.
     - medium
     - Only probes with at least one passing repeat are searched. The others
       get a search record with the detected flag clear and no taps.
     - ``probe_mix``
   * - R5
     - Despreading -32768 by a pilot of -1 wrapped to -32768, and the sum of
       R = 8 repeats of 12,000 overflowed 16 bits.
     - low
     - The negation saturates, and each repeat is added after a rounded shift
       by log2 R.
     - ``full_scale``
   * - R6
     - After ``rst_n`` pulsed alone, the dividers restarted one root edge
       after the FFT's, so ``clk_quarter`` sampled the west inputs 0.71 ns
       before they settle.
     - high
     - The FFT's quarter phase arrives on ``qphase_in``, and the dividers
       start aligned to it after every reset.
     - ``qphase``, divider-edge simulation
   * - R7
     - After ``rst_n`` the current table held random words, so ingress matched
       random descriptors and ``rec_valid`` rose with an unknown modem.
     - medium
     - The current table has a valid bit that ``rst_n`` clears and a swap
       sets, and each word has its own valid bit.
     - ``before_commit``, four-state reset simulation
   * - R8
     - An APB write in flight when ``rst_n`` asserted waited for an answer
       that never came, so ``apb_pready`` stayed low for the whole reset.
     - medium
     - The ``pclk`` side ends the access with ``apb_pslverr`` on the
       synchronized DSP reset. After its reset the quarter side takes no
       request until the ``pclk`` side has seen that reset with its request
       down (R28).
     - ``apb_reset``, ``apb_short_reset``
   * - R9
     - A probe window that opened during a search lost repeat 1, and repeats
       2 to 4 were then averaged into the previous MAP's words.
     - medium
     - The store decides at the first repeat. A window that opens during a
       search is recorded in every repeat and never stored.
     - ``slow_tap``
   * - R10
     - With the root tree at 290 to 320 ps and divided flops up to 400 ps, a
       root-to-quarter pair had 110 ps of skew, and in ``shift`` the offset
       moved by about 100 ps because the divider drops out.
     - high
     - Root tree 335 to 345 ps, divided trees at most 360 ps, mean offset
       within 20 ps and spread within 30 ps. Root padding sits below the
       divider tap, and the scan clock reaches the divided muxes through a
       matched delay.
     - crossing-skew and insertion-delay reports, both corners and modes;
       ``scan_clock`` (the divided domains clocked through the matched delay)
   * - R11
     - Divider flops clocked from an early tap sat about 270 ps before the
       other root flops, so a timed pair inside ``clk_root`` broke the 80 ps
       limit.
     - high
     - The dividers and their arming flop form the clock generator, measured
       apart from the root register tree, and its paths into the phase
       counter are padded for hold.
     - skew report with the clock generator listed apart, hold at both
       corners
   * - R12
     - The locked size of 100,000 cells lets a netlist of 150,000 pass the
       size check, three times the statement's 50,000.
     - medium
     - None. The locked figure is a ceiling at twice the estimate. The
       project tracks its count against 50,000 and sets ``LANES`` to come
       nearest it.
     - cell count at each synthesis in the run table
   * - R13
     - The locked limits hold no insertion delay, skew, crossing skew, SLVT
       share or utilization, so a stock tree with 480 ps of insertion would
       pass sign-off.
     - medium
     - None in the limits. The project's own scripts measure these targets and
       every miss is listed as pending.
     - the project's clock, SLVT and utilization scripts
   * - R14
     - The uncertainty limits were rounded above 3%, the 0.8889 ns period
       allowed 1,124.99 MHz, and the SRAMs had no 10% derate.
     - low
     - Periods and uncertainties are locked at 888.888, 1,777.777 and
       3,555.555 ps and 26.667, 53.334 and 106.667 ps. SRAMs carry a 10%
       derate and their path figures are estimates.
     - sign-off's sdc check
   * - R15
     - The rounded shift does not stop the average from overflowing. With
       R = 2 and +32767 in both repeats (the saturated negation of -32768)
       the shifted value is 16384 and the sum 32768 wraps to -32768, so a
       strong subcarrier is stored with its sign inverted. R = 4 and 8 fail
       the same way.
     - high
     - The accumulation add saturates at +32767 and -32768, in the RTL and in
       the reference model.
     - ``full_scale`` at R = 2, 4 and 8
   * - R16
     - Overlapping probe windows (A in symbols 0 to 3 on channel 0, B in 2 to
       5 on channel 1) made A's search read the single-port banks while B
       was still averaging into them.
     - high
     - The search starts only when every stored probe is complete or
       discarded. Probes stored while another stored probe is still open
       are searched together with it, and a probe slot that starts during
       a search is recorded but not stored.
     - ``overlap``
   * - R17
     - The plan did not say which repeat's coarse timing centres the search.
       With R = 4 and repeat 4 hit by impulse noise, keeping the last value
       sent the search to a random delay.
     - medium
     - The search uses the coarse timing of the passing repeat with the
       highest metric, and the earliest repeat wins a tie.
     - ``overlap``
   * - R18
     - A table swap inside a probe window (first symbol 62, R = 4, swap before
       symbol 64) left the store waiting for repeats that never came, so it
       stayed busy until reset.
     - high
     - At every ``in_map_start`` each stored probe that is not complete is
       discarded and counted in ``ABORT_COUNT``, and the store frees once the
       rest is searched.
     - ``overlap``
   * - R19
     - The tap replay had no stall, so a MAC that held ``tap_ready`` low for
       longer than the egress FIFO lost taps.
     - high
     - Every store read of the replay reserves room for its taps in the
       egress FIFO first, and the room returns when a beat leaves.
     - ``slow_tap``
   * - R20
     - The search magnitude ``max + min/2`` errs by up to 12% with the angle
       of the sums, more than the loss between neighbouring hypotheses. On a
       clean 2,048-subcarrier ramp the rotator bank's unit testbench found
       the true hypothesis in 45 of 150 start phases and otherwise landed up
       to two steps (1/4 sample) away.
     - high
     - ``M`` is the exact power ``SI^2 + SQ^2``, compared at 64 bits. One
       squarer shared by the lanes forms it from byte products over a
       seven-stage pipeline, SI and SQ of a lane in consecutive cycles. The
       search record carries ``M`` as its leading-one position and the 26
       bits below it, and the result word keeps the top byte of that field.
     - Rotator bank unit testbench, which now requires the true hypothesis
       on every clean 2,048-subcarrier ramp. Over 150 evenly spread start
       phases it is found in 150 at ``LANES`` 2, 3, 4 and 6, against 51
       when the testbench's reference takes the old magnitude on the same
       ramps. The model self-test's 16-subcarrier ramp now lands on its
       delay of 40 instead of 29. The block bench compares every search
       record with the model, and its ``probe_mix`` run requires the true
       delay from a clean probe that wins on hypothesis 11, in lane 1.
   * - R21
     - With the detector at 17 root cycles, two back-to-back slots of 16
       estimates would have the second slot's capture tags overwrite the
       first slot's on the edge that writes its record.
     - high
     - The tags are copied into a held set at ``slot_done``, so each record
       takes the tags of its own slot.
     - Detector unit testbench, back-to-back 16-estimate slots
   * - R22
     - The default ABC script mapped the 38-bit accumulators and the search
       power as carry chains 30 cells deep, so the synthesized netlist
       already missed the root period by 66.8 ps with ideal wires.
     - high
     - Synthesis maps with the delay-optimal ``map`` (+175.1 ps at
       synthesis), for 107,732 cells against 87,913. This moves the count
       further from the estimate of R12.
     - run trial-8 (runs/delay_mapping.rst)
   * - R23
     - A divided tree is the root tree plus the divider's clock-to-output and
       a slower mux input, and the tree builder gives the quarter tree, which
       spans the die, as many levels as the root tree. The divided trees
       arrive 115 ps after the root tree at SS in the mean, against the
       plan's 20 ps, and up to 496.5 ps (half) and 462.5 ps (quarter) on the
       routed database, above their 420 ps limit. Crossing skew at SS is
       128.2 to 140.2 ps against 80 ps.
     - high
     - Fixed in part (run trial-9). The dividers are SLVT flops with a
       true output, the divided muxes and trees are SLVT, and the APB tree is
       balanced too. The tree means now lie within 16 ps of each other at SS
       and crossing skew is 22 to 60 ps in both modes. The root tree's
       branches still spread by about 54 ps, so its latest register is over
       350 ps, and the half tree's SRAM clock pins, fed over long wires, are
       late by up to 96 ps. In run trial-10 each SRAM's clock buffer stands
       at its pin, and a late SRAM is fed one tree level up. Every own
       limit is then met at SS: latest sinks 334.4 ps (root), 364.4 ps
       (half) and 365.5 ps (quarter), skew 57.6, 31.8 and 51.5 ps, and
       crossing skew 26.5 to 71.9 ps in both modes. In run trial-11 the
       half tree is padded to the root tree, its only partner, and two of
       the three scan clock delay buffers are SLVT, so the divided trees keep
       the same offset in both modes. The half and quarter means then sit
       12.6 and 18.5 ps after the root tree's at SS, and crossing skew is
       10.7 to 57.8 ps in both modes at SS and FF. The plan's 30 ps spread
       and 335 to 345 ps root mean stay open.
     - own clock report on the final database
   * - R24
     - The clock generator samples ``qphase_in`` on its own early tap of the
       ``clk_root`` port, about 270 ps ahead of the root registers, while
       the port budget and the sign-off port-skew check count from the mean
       root arrival. The check reads 266 ps of port skew at SS against
       44 ps.
     - medium
     - Changed after RTL freeze, with this finding as the reason. Only the
       generator flops sample ``qphase_in``. The phase counter,
       ``qphase_out`` and the root reset hold follow the registered start
       (``running`` and not ``arm_reset``), the counter rests at 0, and the
       hold counts three quarter edges after the start edge, so every cycle
       of the specification's start sequence is kept. The check compares
       each port register with its clock's mean arrival, so the three
       generator flops stay 266 ps early by design, and the sign-off
       configuration lists them as offset registers with that reason.
     - sign-off clocks check (port_skew); clock_reset unit test,
       divider-edge simulation and the block testbench on the changed RTL
   * - R25
     - Revision 1.1 lets software clear the three event counters by writing
       to them. A clear decoded in the same ``clk_quarter`` cycle as a
       counted event would lose that event if the clear simply zeroed the
       counter, and a clear in flight when ``rst_n`` asserts could leave the
       APB side waiting for an answer that never comes.
     - medium
     - The clear is a one-cycle strobe in the APB decode cycle, and the
       counter then loads the events of that cycle alone (1 for
       ``BUSY_COUNT`` and ``FULL_COUNT``, the discard count for
       ``ABORT_COUNT``). A clear is a DSP-side write like any other, so the
       existing refusal in reset and the ``rst_n`` give-up path serve it.
     - ``counter_clear``, ``clear_race``, ``clear_saturated``,
       ``clear_saturated_list``, ``clear_reset`` (extra bench runs);
       ``before_commit`` on the revision's register map
   * - R26
     - A MAP start that began a search took its own probe slot's store
       decision first: with probe 10 complete and probe 11 open at the end
       of MAP A, the first group of MAP B discarded 11 but stored the new
       slot, so ``STATUS`` read 0x35 (averaging, 3 probes), ``BUSY_COUNT``
       stayed 0 and probe 10 was searched only once the list of 16 was full.
     - medium
     - The search test at a map start uses that group's discards alone, and
       the group's own store decision then sees the store searching, so the
       slot is counted in ``BUSY_COUNT`` and not stored.
     - ``map_start_search``
   * - R27
     - A probe whose repeat 0 gave no detection result (its last block taken
       by a lower-index ranging slot) kept the passed flag, metric and
       coarse timing that its list entry held from an earlier probe, and was
       searched and sent taps although every repeat failed.
     - high
     - ``rst_n`` and the end of every search clear each list entry's passed
       flag, metric and timing, so an entry is handed out as not passed.
     - ``stale_entry``
   * - R28
     - An APB write met by an ``rst_n`` pulse of 1 to 16 root cycles ended
       with ``apb_pslverr`` and was then carried out: the quarter side left
       its reset and served the request before the ``pclk`` side saw the
       reset and failed the access. A stale ``COMMIT`` swapped in a table
       that software had not committed.
     - high
     - The ``pclk`` side raises a flag once it sees the DSP reset with its
       request down. A quarter-side wait flag, set by the quarter reset and
       cleared by that flag through a two-flop synchronizer, holds off every
       request.
     - ``apb_short_reset``, APB unit testbench
   * - R29
     - The asynchronous assertion of the quarter reset gated the enable,
       write, address and data pins of both result macros, so ``rst_n``
       falling just after a ``clk_quarter`` edge could change them while
       that edge reached the macros, and a kept result word could be half
       written.
     - high
     - A root register blocks the enables of all twelve macros from the
       second or third root edge after ``rst_n`` falls until the first root
       edge after the dividers start, never on a divided rising edge.
     - ``reset_paths`` own check, ``divider_edges``
   * - R30
     - The dividers' D inputs took the asynchronously set arm reset, so
       ``rst_n`` falling in their setup and hold window could send a runt
       pulse or a late edge down both divided trees.
     - high
     - The generator sees ``rst_n`` through one plain ``clk_root`` flop after
       its asynchronous stage, and its ``running`` flop carries running
       dividers one root edge further, so they stop on a root edge and
       ``qphase_out`` follows synchronous signals alone. Start-up cycle
       counts are unchanged.
     - ``reset_paths`` own check, ``divider_edges``
