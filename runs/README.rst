====
Runs
====

One line per run that reached a stage. Slack is at the slow corner (SS,
0.63 V, 100 C) unless a row says otherwise, with ideal clocks before the
clock tree and propagated clocks after it. Cell counts are standard cells
without fill and taps. Each row names the commit of the RTL and scripts it
ran on; the records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Cells
     - Area um2
     - WNS ps
     - TNS ns
     - Hold ps
     - Overflow
     - DRC
     - Record
   * - trial-1
     - 421aacf (LANES = 4)
     - placement
     - 106,792 (synthesis)
     - 21,295 (56%)
     - -666.9 (``clk_half``), -556.8 (``clk_root``)
     - -397.6
     - -15.5
     - not run
     - not run
     - trial_synthesis.rst
   * - trial-2
     - 63a5aac (LANES = 2)
     - placement
     - 91,479 (synthesis)
     - 19,055 (57%)
     - -759.1 (``clk_root``)
     - -443.0
     - +0.1
     - not run
     - not run
     - trial_synthesis.rst
   * - trial-3
     - flow as committed with this record (LANES = 2)
     - scan stitched, clock tree built once
     - 92,109 (synthesis), 94,770 instances placed
     - 19,157 (57%); core 260.28 x 130.14 um at 53.0% start
     - -505.8 (``clk_root``), -69.3 (``clk_quarter``)
     - -188.8
     - not repaired
     - not run
     - not run
     - first_placement.rst
   * - trial-4
     - 41eb1af (CI run on a clean clone)
     - placement
     - 79,296 (synthesis)
     - 18,009 (57%); core 251.64 x 125.82 um at 53.0% start
     - -317.7 (``clk_root``); other clocks met
     - -128.1
     - -15.3
     - not run
     - not run
     - first_placement.rst
   * - trial-5
     - f321976
     - placement
     - 80,381 (synthesis)
     - 18,183 (57%); core 252.72 x 126.36 um at 53.0% start
     - -359.5 (``clk_root``); other clocks met
     - -106.3
     - +0.2
     - not run
     - not run
     - first_placement.rst
   * - trial-6
     - 3608607
     - tree built and repaired (both corners loaded), global route
     - 82,757 (synthesis)
     - 18,622 (57%) placed; 19,066 (59%) after the tree
     - -59.4 placed; -90.4 after the tree; -99.5 at global route (``clk_root``)
     - -0.82 placed
     - -86.3 after hold repair (corners mixed)
     - none at global route
     - not run (fill stopped, DPL-0050)
     - repair_at_placement.rst, tree_sessions.rst
   * - trial-7
     - ceb4680 (detector split, exact search power)
     - tree built and repaired one corner a session
     - 87,913 (synthesis)
     - 19,497 (58%) placed
     - -112.1 placed; -284.6 after the fast-corner hold pass (``clk_root``)
     - -7.4 placed
     - not measured after repair
     - not measured
     - not run
     - tree_sessions.rst, delay_mapping.rst
   * - trial-8
     - 382e040 (delay-optimal mapping, timing-driven placement); finished at 254401d
     - placement
     - 107,732 (synthesis)
     - 20,521 (56%); core 270.54 x 135.27 um at 53.1% start
     - +35.9 (every clock met)
     - 0.0
     - -8.5 (ideal clocks)
     - not run
     - not run
     - delay_mapping.rst
   * - trial-8
     - same
     - tree, global and detailed route, extraction, GDS (8_finish)
     - 110,086 logic cells, 155,014 fill, tap and decap
     - 20,893 (57%)
     - +10.5 at global route; sign-off setup met at SS, TT and FF in both modes
     - 0.0
     - sign-off: func -1.9 (FF, 1 endpoint), shift -84.8 (SS, 45 endpoints)
     - none
     - 0 after detailed routing
     - first_route.rst
   * - trial-9
     - f8ed0b8 (R24 start, Q-output SLVT dividers, SLVT divided trees, core sized for scan cells)
     - placement
     - 107,808 (synthesis)
     - 20,447 (53%); core 276.48 x 138.24 um at 53.1% start, 52.8% at global placement
     - every clock met
     - 0.0
     - not repaired
     - not run
     - not run
     - divided_trees.rst
   * - trial-9
     - same
     - tree, repair on global routes, detailed route, extraction, GDS (8_finish); ECO rounds stopped
     - 109,130 logic cells
     - 20,821 (54%)
     - +10.3 at global route; sign-off setup met at SS, TT and FF in both modes (+11.3 func SS)
     - 0.0
     - sign-off: func met; shift -3.85 (SS, 2 endpoints), -0.02 (FF, 1 endpoint)
     - none
     - 0 after detailed routing
     - trial9_signoff.rst
   * - trial-10
     - 22e860b (memory read registers kept, SRAM clock buffers at their pins, 20 ps shift hold margin, 15% slew and capacitance headroom)
     - placement
     - 107,377 (synthesis)
     - 20,440 (54%); core 275.94 x 137.97 um at 53.1% start, 53.0% at global placement
     - +21.0
     - 0.0
     - not repaired
     - not run
     - not run
     - trial10.rst
   * - trial-10
     - same
     - tree, repair on global routes, detailed route, ECO round (1 hold buffer, whole block routed again), 10_final, ``make signoff``
     - 116,031 cells other than fill, tap and decap
     - 14,798.5 standard cells (sign-off figure)
     - +10.2 at global route; sign-off setup met at SS, TT and FF in both modes (+27.5 func SS)
     - 0.0
     - sign-off: met in both modes at every corner (worst +4.45, FF)
     - none
     - 0 after detailed routing and after the ECO routing
     - trial10.rst
   * - ECO test
     - 5c53fba (func hold margin 10 ps in a copy)
     - ECO stage alone on trial-10's routed database, last round only
     - 10 hold buffers added
     - not measured
     - not checked
     - not checked
     - +10.1 at FF on extracted routes before the ECO routing
     - not run
     - 0 after the ECO routing of 44 open nets
     - eco_incremental.rst
   * - trial-11
     - 7dbe255 through detailed routing, 426fffe for the ECO stage (APB register held off the tree builder, half tree padded to the root tree, scan clock delay in SLVT, incremental ECO route)
     - tree, repair on global routes, detailed route, ECO round (1 hold buffer, 12 nets routed), 10_final, ``make signoff``
     - 115,995 cells other than fill, tap and decap
     - 14,794.3 standard cells (sign-off figure)
     - +10.2 at global route; sign-off setup met at SS, TT and FF in both modes (+34.3 func SS)
     - 0.0
     - sign-off: met in both modes at every corner (worst +7.40, FF)
     - none
     - 0 after detailed routing and after the ECO routing
     - trial11.rst
   * - rel-1
     - 1a63e3f through detailed routing, c6f41a8 for the ECO stage and after it (release build from a fresh clone), 94b730b for the release run
     - synthesis to detailed routing; ECO rounds (4 hold and 3 slew buffers, 49 nets routed in a second route session after DRT-1231), 10_final, ``signoff run --record``, then ``make signoff SIGNOFF_ARGS=--release``: SIGNOFF PASS, 29 passed
     - 107,377 (synthesis report), 115,728 cells other than fill, tap and decap
     - 21,418 (56%) at global route; 14,771.6 standard cells (sign-off figure)
     - +8.3 at global route; sign-off setup met at SS, TT and FF in both modes (+28.2 func SS)
     - 0.0
     - sign-off: met in both modes at every corner (worst +6.42, FF)
     - none
     - 0 after detailed routing and after the ECO routing
     - release_1_0.rst, two_corner_summary.rst
   * - eco11-1
     - 05a6351 (patch stage), 01c55eb (flow scripts); revision 1.1 on rel-1's database
     - patched copy synthesized, functional patch of ``10_final`` (51 registers, 481 cells added, 316 removed), ECO rounds (1 hold buffer), ECO route of 803 nets, 10_final; sign-off stopped after ``electrical`` failed
     - 105,572 (synthesis report of the patched copy), 115,894 cells other than fill, tap and decap and macros in the routed netlist
     - not recorded (the sign-off run was stopped)
     - sign-off setup met in both modes at SS, TT and FF (+28.15 func SS, timing report)
     - 0.0
     - met (worst +7.03, FF, timing report)
     - none
     - 0 after the ECO route
     - eco_1_1.rst
   * - eco11-2
     - 151069a (repair stage) on eco11-1's routed patch
     - repair rounds on the routed patch (6 buffers in 4 nets), ECO route of 36 nets, 10_final, ``signoff run --record`` of the revision
     - 105,572 (synthesis report of the patched copy); 488 added, 316 removed against rel-1
     - 14,790 standard cells (sign-off figure)
     - sign-off setup met in both modes at SS, TT and FF (+28.15 func SS)
     - 0.0
     - sign-off: met in both modes at every corner (worst +6.22, FF)
     - none
     - 0 after both ECO routes; SIGNOFF FAIL, 28 passed, goals failed on 1,963 nets rerouted
     - eco_1_1.rst
   * - rel-1.1
     - 46dbd0d for synthesis to the power grid (``make all``), then ``make signoff`` at 2065e5e on the same fresh clone, with 8085973's held route scripts pulled before the revision's stages ran; 18307cc for the revision's held route from its third run
     - version 1.0: placement to detailed routing, ECO rounds and ECO route (28 nets, one run), 10_final, sign-off run and own checks: SIGNOFF PASS, 28 passed, record 20 of 20. Revision 1.1: patch, locked rounds (1 hold buffer), held route of 803 nets stopped after its third run on one short, continued by hand with the five-run limit
     - 107,360 (sign-off figure ``synth_cells``), 115,726 cells other than fill, tap and decap
     - 14,771 standard cells (sign-off figure)
     - sign-off setup met at SS, TT and FF in both modes (+30.7 func SS)
     - 0.0
     - sign-off: met in both modes at every corner (worst +6.21)
     - none
     - 0 after detailed routing (499,138 um) and after the ECO route
     - eco_1_1.rst
   * - rel-1.1 (revision 1.1)
     - 2065e5e and 8085973 (patch, locked rounds, held route runs 1 to 3), 18307cc (held route runs 3 and 4 by hand, repair rounds and route, 10_final, sign-off run)
     - functional patch (481 cells added, 316 removed), locked rounds (1 hold buffer, then 5 slew buffers in 3 nets), held routes of 803 and 8 nets, 10_final, ``make signoff-1-1 SIGNOFF_ARGS=--record``: SIGNOFF FAIL, 24 passed, failed routing, drc, lvs, goals open
     - 105,560 (sign-off figure ``synth_cells`` of the patched copy); 487 added, 316 removed, 0 moved against rel-1.1's version 1.0
     - 14,790 standard cells (sign-off figure)
     - sign-off setup met in both modes at SS, TT and FF (+30.7 func SS)
     - 0.0
     - sign-off: met in both modes at every corner (worst +6.65)
     - none
     - 0 in the held routes' scratch sessions; sign-off: 205 corner spacings and 2 shorts; 1,173 nets rerouted
     - eco_1_1.rst
   * - eco11-3
     - 0fe9afb (held route with a check in the ECO database, 030f80d), in rel-1.1's clean clone
     - locked rounds again, held route runs 1 to 3 (803, 221, 152 open nets, 162 held nets let go), stopped in run 4; a variant by hand (cropped scratch DEF) stopped in run 3
     - as rel-1.1 (revision 1.1)
     - not recorded
     - not timed
     - not measured
     - not timed
     - none
     - not converging; no database kept
     - eco_1_1.rst
   * - eco11-4
     - 57046cb (mend stage, by hand with make's settings) on rel-1.1's repaired database; ``make signoff-1-1 SIGNOFF_ARGS=--record`` at 57046cb from the finish stage
     - mend: 207 markers, 175 changed nets unrouted, router steps 1,295, 692, 58, 0 violations (67 minutes, 36.2 GB); 10_final, views, sign-off run and own checks
     - 105,560 (sign-off figure ``synth_cells`` of the patched copy); 487 added, 316 removed, 0 resized, 0 moved against rel-1.1's version 1.0
     - 14,790 standard cells (sign-off figure)
     - sign-off setup met in both modes at SS, TT and FF (+30.7 func SS)
     - 0.0
     - sign-off: met in both modes at every corner (worst +8.05)
     - none
     - 0 (routing, drc and lvs pass); 507,641 um of wire; 1,664 nets rerouted against 1,200
     - eco_1_1.rst
   * - eco11-5
     - 59c409f (mend with the kept nets fixed, by hand with make's settings) on rel-1.1's repaired database, in rel-1.1's clean clone
     - mend: 207 markers, 175 changed nets unrouted, 115,812 kept nets set FIXED after the check, router steps 1,295, 692, 58, 0 violations; stopped: the router had written all 115,812 kept nets again
     - as rel-1.1 (revision 1.1)
     - not recorded
     - not timed
     - not measured
     - not timed
     - none
     - 0 router violations; no database kept
     - eco_1_1.rst
   * - eco11-6
     - f5ffcb1 (mend stage of 8115690, by hand with make's settings) on rel-1.1's repaired database, in rel-1.1's clean clone; ``signoff run -D stage=9_mend_fx --only frozen,goals,routing``
     - mend: 207 markers, 175 changed nets unrouted, 115,812 kept nets FIXED before the check, router steps 1,243, 795, 109, 17, 1, 1, 0 violations, every kept net unchanged (60 minutes, 40.5 GB)
     - as rel-1.1 (revision 1.1)
     - not recorded
     - not timed
     - not measured
     - not timed
     - none
     - 0 router violations; 857 new or changed and 316 removed nets against version 1.0 (1,173); frozen 7 of 7; routing check: 2 shorts (rel-1.1's two); then (2c09cd5, by hand) a check of its own found those 2, a second mend run with their 2 kept nets free cleared them (40 minutes), the next check found none; on that database frozen 7 of 7, routing 5 of 5, nets_rerouted 1,175 (goals' size items passed)
     - eco_1_1.rst
   * - eco11-7
     - fresh clone of 59c409f, its flow files moved to 8115690 during version 1.0's detailed route; ``make signoff THREADS=8 SIGNOFF_JOBS=8``, paused 07:31 to 08:52 for eco11-6
     - version 1.0's detailed route (26,905 violations at iteration 0, as rel-1.1) and ECO route (28 open nets, 229, 53, 0 violations, as rel-1.1), then finish, views and nine sign-off checks passed (size, placement, structure, design, crossings, grid, bench, coverage, equiv); stopped at 09:18 during version 1.0's DRC to free memory for the trial, since the run could not end within the session
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - none
     - stopped; no verdict
     - eco_1_1.rst
   * - r12-1
     - d809368 (revision 1.2: revision 1.1's sources with the mends of R26 to R30), ``make final THREADS=8`` from an empty build folder; ``make signoff SIGNOFF_ARGS=--record`` at aa54be4
     - 10_final and sign-off: ``SIGNOFF FAIL``, 26 passed, failed crossings (``reset/rst_n``, an entry naming ``arm_reset_reg``, and the arm synchronizer's first stage feeding ``started``) and clocks (one clock pin at 68.4 ps at TT, ``search_record_taken_reg``); every own check passed
     - 106,255 (synthesis), 114,259 placed other than fill, tap and decap
     - 14,619 cells; die 39,122 (53% at global placement)
     - +25.2 (``func``), +12.7 at placement, +9.7 at global route
     - 0.0
     - +4.7 (``shift`` at SS), +8.4 (``func`` at FF)
     - none
     - 0 after detailed routing (26,645 at iteration 0, 40.7 minutes, 35.8 GB peak) and after the ECO route (48 open nets; 321, 89, 3, 0)
     - revision_1_2.rst
   * - r12-2
     - 1b239e2 (``flow/eco.tcl`` moves a register far out on an upper tree net), ``make final THREADS=8`` from r12-1's routed database; ``make signoff SIGNOFF_ARGS=--record`` at 1bb5450
     - 10_final and sign-off: ``SIGNOFF FAIL``, 27 passed, failed crossings (the arm synchronizer's first stage feeding ``started``); clock slew 32.2 ps; every own check passed
     - 114,259 placed other than fill, tap and decap
     - 14,619 cells; die 39,122
     - +25.2 (``func``)
     - 0.0
     - +4.6 (``shift`` at SS), +8.4 (``func`` at FF)
     - none
     - 0 after the ECO route (49 open nets; 335 at iteration 0)
     - revision_1_2.rst
   * - r12-3
     - 8f97ef3's sources (arm synchronizer mend) to global routing in a scratch clone, detailed routing onwards with ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 66e0669
     - 10_final and sign-off: ``SIGNOFF FAIL``, 26 passed, failed crossings (only the stale pending row) and goals (die 39,576 um2 over 39,300); every own check passed
     - 109,184 (synthesis)
     - 14,894 cells; die 39,576 (52.8% at global placement)
     - +39.5 (``func``)
     - 0.0
     - +4.9 (``func`` at FF), +9.7 (``shift`` at SS)
     - none
     - 0 after detailed routing (27,385 at iteration 0, 51.9 minutes, 36.7 GB peak) and after the ECO route (10 open nets)
     - revision_1_2.rst
   * - r12-4
     - 6d2e882 (version 1.0's outline of 511 rows), ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from synthesis
     - 10_final and sign-off: ``SIGNOFF PASS arabis_rng: 28 passed``; every own check passed
     - 109,172 (synthesis), 103,305 logic cells
     - 14,887 cells; die 39,273 (53.5% at the floorplan, 53.2% at global placement)
     - +33.9 (``func``), +46.6 at placement, +10.0 at global route
     - 0.0
     - +7.7 (FF), +25.4 (``shift`` at SS)
     - none
     - 0 after detailed routing (27,149 at iteration 0, 47.1 minutes, 36.9 GB peak) and after the ECO route (10 open nets)
     - revision_1_2.rst
