==============================================
Finish-stage timing summary against one corner
==============================================

The finish stage extracts the routed database and writes its timing summary
in one OpenROAD session with the slow and the fast corner loaded. On
rel-1's ``10_final`` that summary reads -23.5 ps of setup and -62.8 ps of
hold, where the sign-off run, which times one corner a session, reads
+28.2 ps and +6.42 ps on the same database. The database is not at fault.
With both corners loaded, the timer gives the divided clocks a source
latency from the wrong corner.

Runs
====

Every run read rel-1's ``10_final.odb`` with its ``10_final.spef``, at 4
threads and two sessions at a time, and no stage was rebuilt:

- ``make -j2 timing-report THREADS=4``, the new step below: four sessions
  in 5 minutes 18 seconds.
- Three diagnostic sessions that load the database as the finish stage
  does (SDC first, then the SPEF): both corners, the fast corner alone and
  the slow corner alone. Each reported the two paths below with
  ``report_checks -format full_clock_expanded -scenes CORNER``, the source
  latencies with ``report_clock_latency -scenes CORNER``, and the arrivals
  that the timer stores at the divider and clock mux pins. This OpenROAD
  build names corners scenes in these commands and refuses ``-corner``
  (STA-0562).

With both corners loaded the diagnostic session gives the summary's
figures again:

::

    worst slack max -23.55
    worst slack min -62.76

Before and after
================

.. list-table:: Worst slack in ps on ``10_final``
   :header-rows: 1

   * - Mode, corner
     - Check
     - Both corners in one session
     - One corner a session (timing report)
     - Sign-off
   * - ``func``, SS
     - setup
     - -23.55
     - +28.16
     - +28.16
   * - ``func``, SS
     - hold
     - -13.60
     - +25.35
     - +25.35
   * - ``func``, FF
     - setup
     - +186.96
     - +190.18
     - +190.19
   * - ``func``, FF
     - hold
     - -62.76
     - +6.42
     - +6.42
   * - ``shift``, SS
     - setup
     - not run
     - +4,285.84
     - +4,285.84
   * - ``shift``, SS
     - hold
     - not run
     - +15.28
     - +16.07
   * - ``shift``, FF
     - setup
     - not run
     - +4,437.28
     - +4,437.28
   * - ``shift``, FF
     - hold
     - not run
     - +8.19
     - +6.62

The one-corner figures equal sign-off's in ``func`` and for setup in
``shift``. Shift hold differs by 0.79 ps at SS and 1.57 ps at FF, on the
same path in both runs (``scan_in[14]`` to ``probe_modem[124]_reg/SI``).
The data and clock paths agree to 0.01 ps. The difference is the input
delay's reference pin, the register clock pin nearest the mean
``scan_clk`` arrival, which the SDC picks when it is read. Our session
gives a mean of 194.62 ps at FF and picks
``u_ingress.u_match.current_word[41][17]_reg/CLK`` (194.63 ps), while
sign-off's constraints name ``u_ingress.u_match.window[8][6]_reg/CLK``,
which our session puts at 192.78 ps. At SS the two pins are 313.64 and
311.82 ps against our mean of 313.64 ps. Sign-off's mean is therefore
about 1.8 ps lower at both corners. Which registers make that difference
was not traced.

Which arrival differs
=====================

The worst hold path of the two-corner session runs from
``search_record[58]_reg`` (``clk_root``) to ``rec_data[58]_reg``
(``clk_quarter``) at FF, and is also sign-off's worst hold path. Its capture
clock at FF, with both corners loaded and with the fast corner alone:

::

    # both corners loaded
      19.37   19.37 ^ clk_root (in)
      25.21   44.57 ^ clk_root_input481/Y (BUFx12f_ASAP7_75t_L)
       0.35   44.93 ^ u_clock_reset.quarter_divider_reg/CLK (DFFHQx4_ASAP7_75t_SL)
      63.53  108.46 ^ u_clock_reset.quarter_divider_reg/Q (DFFHQx4_ASAP7_75t_SL)
      35.99  144.45 ^ u_clock_reset.u_mux_quarter.u_cell/Y (AO22x2_ASAP7_75t_SL)
      20.93  165.39 ^ clkdrive_u_mux_quarter11243/Y (BUFx16f_ASAP7_75t_SL)
      ...
       3.16  289.63 ^ rec_data[58]_reg/CLK (SDFHx1_ASAP7_75t_L)
       0.00  297.63   clock reconvergence pessimism
             -62.76   slack (VIOLATED)

    # fast corner alone
       9.77    9.77 ^ clk_root (in)
      13.13   22.90 ^ clk_root_input481/Y (BUFx12f_ASAP7_75t_L)
       0.40   23.29 ^ u_clock_reset.quarter_divider_reg/CLK (DFFHQx4_ASAP7_75t_SL)
      35.68   58.98 ^ u_clock_reset.quarter_divider_reg/Q (DFFHQx4_ASAP7_75t_SL)
      19.52   78.50 ^ u_clock_reset.u_mux_quarter.u_cell/Y (AO22x2_ASAP7_75t_SL)
      20.93   99.43 ^ clkdrive_u_mux_quarter11243/Y (BUFx16f_ASAP7_75t_SL)
      ...
       3.16  223.68 ^ rec_data[58]_reg/CLK (SDFHx1_ASAP7_75t_L)
      -3.23  228.45   clock reconvergence pessimism
               6.42   slack (MET)

Up to the mux output, the two-corner capture path carries the slow
corner's delays (the slow session gives the same 144.45 ps there), and
the tree behind the mux carries the fast corner's. The worst setup path
of the two-corner session runs from ``u_egress.beat_valid_reg``
(``clk_root``) to ``u_egress.u_tap_fifo.entry[3][87]_reg`` (``clk_quarter``)
at SS.

.. list-table:: Clock arrivals on the two paths, in ps after the clock edge
   :header-rows: 1

   * - Path, corner
     - Pin or term
     - Both corners loaded
     - One corner loaded
   * - hold, FF
     - launch ``search_record[58]_reg/CLK``, early
     - 171.51
     - 171.51
   * - hold, FF
     - capture ``rec_data[58]_reg/CLK``, late
     - 289.63
     - 223.68
   * - hold, FF
     - reconvergence credit
     - 0.00
     - 3.23
   * - hold, FF
     - slack
     - -62.76
     - +6.42
   * - setup, FF
     - launch ``u_egress.beat_valid_reg/CLK``, late
     - 200.94
     - 200.94
   * - setup, FF
     - capture ``u_egress.u_tap_fifo.entry[3][87]_reg/CLK``, early
     - 187.03
     - 187.03
   * - setup, FF
     - reconvergence credit
     - 0.00
     - 3.23
   * - setup, FF
     - slack
     - +410.09
     - +413.32
   * - setup, SS
     - launch ``u_egress.beat_valid_reg/CLK``, late
     - 332.11
     - 332.11
   * - setup, SS
     - capture ``u_egress.u_tap_fifo.entry[3][87]_reg/CLK``, early
     - 239.52
     - 296.52
   * - setup, SS
     - reconvergence credit
     - 0.00
     - 6.97
   * - setup, SS
     - slack
     - -23.55
     - +40.42

The source latencies that ``report_clock_latency`` gives (early, late) show
the same mix for both divided clocks. ``clk_root`` starts at its port in
every session.

.. list-table:: Source latency in ps, early and late
   :header-rows: 1

   * - Clock
     - Slow alone
     - Fast alone
     - Both loaded, at SS
     - Both loaded, at FF
   * - ``clk_half``
     - 111.92, 128.53
     - 62.62, 71.57
     - 62.62, 128.53
     - 62.62, 128.53
   * - ``clk_quarter``
     - 125.72, 144.45
     - 68.72, 78.50
     - 68.72, 144.45
     - 68.72, 144.45

Cause
=====

Only the capture arrivals of the divided clocks differ, and every launch
arrival on ``clk_root`` and every data delay is equal in both kinds of
session. With both corners loaded, the timer keeps one source path for
each generated clock and each of early and late, the late one from the
slow corner and the early one from the fast corner, and applies both at
both corners. The arrivals stored at the divider flop show it. In the
two-corner session ``u_clock_reset.quarter_divider_reg/CLK`` carries the
generated clock's source path (tag ``(genclk) ... -to {clk_quarter}``) only
for the slow corner's late arrival (44.93 ps) and the fast corner's early
one (19.98 ps). Each one-corner session carries both for its own corner.

At FF the late capture edge of ``clk_quarter`` therefore leaves the mux
65.95 ps later than it should (144.45 against 78.50 ps), and hold on the
crossings from ``clk_root`` loses that much. At SS the early capture edge
leaves 57.00 ps earlier (68.72 against 125.72 ps), and setup on the same
crossings loses that much. The two-corner session also gives these paths
no clock reconvergence credit at either corner. The sums are the whole
differences: 65.95 + 3.23 = 69.18 ps on the hold path and 57.00 + 6.97 =
63.97 ps on the setup path.

This shows the cause that the trial-6 and trial-7 record
(runs/tree_sessions.rst) gives for hold at the fast corner, with two
corrections. The latency taken from the slow corner runs up to the mux
output, where the generated clock is defined, so it includes the divider's
clock-to-output and the mux (44.31 of the 65.95 ps) as well as the path up
to the divider (21.64 ps). And the same mix at the slow corner, with the
fast corner's early latency, is what takes setup below zero.

It is a fault of the timer, OpenSTA as built into the installed OpenROAD
(26Q2), when several corners share one session. Each corner is an analysis
of its own, and a generated clock's source latency at a corner has to come
from that corner's delays, as it does with one corner loaded. The design,
its constraints and the sign-off figures are not affected. The installed
timer's source was not read, so where the corners are merged is not
located, and we found no upstream report of it.

The new report step
===================

``make timing-report`` runs ``flow/timing_report.tcl`` once for each of
``func`` and ``shift`` at the slow and the fast corner (``-j2`` runs two
sessions at a time). Each session loads one corner (FLOW_CORNERS), the
database and its own SPEF, and then the mode's SDC, so that the port
budgets count from the extracted clock arrivals. It stops on any warning of
the SPEF reader and on any loaded net without parasitics. The 85 drivers
without parasitics on rel-1 drive nothing (the tree's 80 dummy loads and
five unused inputs) and are let through. TIMING_STAGE (default
``10_final``) and BUILD_DIR name the database, for example
``make -j2 timing-report BUILD_DIR=build/arabis_rng_1_1`` for another
revision's build folder. The runs have no prerequisite on the database, so
they never rebuild a stage. The files go to ``reports/timing_report/`` in
the build folder:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``STAGE.slack.rpt``
     - worst setup and hold slack of each mode and corner
   * - ``STAGE_MODE_CORNER.summary.rpt``
     - worst setup and hold slack with their start and end points
   * - ``STAGE_MODE_CORNER.setup.rpt``, ``.hold.rpt``
     - five worst paths of each path group, clock paths expanded
   * - ``STAGE_MODE_CORNER.clocks.rpt``
     - setup WNS, TNS and failing paths of each clock
   * - ``STAGE_MODE_CORNER.log``
     - the session's log

On rel-1:

::

    stage      mode   corner  setup ps   hold ps
    10_final   func   slow       28.16     25.35
    10_final   func   fast      190.18      6.42
    10_final   shift  slow     4285.84     15.28
    10_final   shift  fast     4437.28      8.19

The README and the rel-1 record now quote this step. The finish stage is
unchanged, since its scripts are inputs of released stages, and it still
writes its two-corner summary.

Failures and what was not checked
=================================

The first run of the step stopped on its own annotation check
(``FLOW ERROR: 85 drivers without parasitics``), which then counted every
unannotated driver. The check now counts only drivers with a load. With the
SPEF of another database in place of ``10_final.spef`` (``9_eco_fast``,
extracted before the ECO rounds), the session stopped with
``FLOW ERROR: 10_final.spef gives 172 warnings``, and with
``FLOW_CORNERS="slow fast"`` it stopped before loading anything.

Not checked:

- The typical corner, which sign-off also times. FLOW_CORNERS knows slow
  and fast only.
- A second revision's build folder: ``build/arabis_rng_1_1`` holds no
  finished database yet, and the step stopped with
  ``build/arabis_rng_1_1/10_final.odb not found``.
- Which registers put sign-off's mean ``scan_clk`` arrival 1.8 ps below
  ours (the shift hold gap above).
- Where in the installed timer the corners of a generated clock's source
  path are merged.
