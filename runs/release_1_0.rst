============================
Release 1.0 build, run rel-1
============================

Version 1.0 is commit 2990cc0. A tag ``v1.0`` marks it where tags are
fetched, but the commit is the release's name, since a clone of main carries
no tag.

Run rel-1 is the release build of version 1.0: a fresh clone of the
repository in an empty folder, with ``build/`` a link to an empty cache
folder, and the command

::

    make signoff SIGNOFF_ARGS="--release --record" THREADS=8 SIGNOFF_JOBS=4

First attempt, commit 1a63e3f
=============================

The clone at commit 1a63e3f built every stage from synthesis to detailed
routing. It started at 08:38 UTC and stopped 214 minutes later in the last
ECO round's route:

::

    ECO: hold 25.5 ps, setup 2.0 ps, 2 slew and capacitance misses
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    ECO: 31 pins of new, resized or moved cells
    ECO: 47 open nets to route
    ...
    [ERROR DRT-1231] Pin u_ingress.u_match.window\[62\]\[4\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_apb.answer_rdata\[3\]_reg/SE does not have access point
    Error: eco.tcl, 126 DRT-1231

The two pins are scan enable pins of flops whose nets no ECO round had
changed. The earlier rounds had added 3 hold buffers at FF in ``func``
(worst hold +1.1 ps before the round) and 1 at SS in ``shift`` (-2.2 ps).
Figures of this build up to the failure:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 107,377 cells in the synthesis report
   * - Floorplan
     - core 275.94 x 137.97 um, utilization 53.1%; the ``clk_root`` pin
       now lies inside the die (M5, y 0 to 0.5 um at x 140.13 um)
   * - Tree stage
     - worst setup +10.8 ps, worst hold +24.7 ps on the stage's own report
   * - Global route
     - worst setup +8.3 ps in ``func`` at SS, hold +10.1 ps at FF and
       +21.2 ps in ``shift`` at SS; SLVT 15.0% on the stage report
   * - Detailed route
     - 0 violations after 7 iterations (26,727, 3,002, 1,948, 52, 1, 1,
       0), 499,168 um of wire, 1,070,314 vias, 108.5 minutes at 8 threads,
       peak 36.4 GB

The detailed route took 108.5 minutes against about 65 on trial-11; its
first two iterations alone took 84 minutes. The cause was not traced.

Commit 103a4dc makes the ECO route read the pins that DRT-1231 names from
the router's messages, take the wires off their nets and route again, at
most three runs in all; any other error still stops the stage.

Second attempt, commit 103a4dc
==============================

The same clone was brought to commit 103a4dc with ``git pull``, and the
same command run again at 12:30 UTC, with SIGNOFF_JOBS=8. Every stage up to detailed routing
kept its stamp, since none of its inputs had changed, and the build
restarted at the ECO stage.

The three ECO rounds gave the same figures as in the first attempt, and the
last round's route stopped on the same two pins 17 minutes in. The stage
then took the wires off their nets and routed again:

::

    [ERROR DRT-1231] Pin u_ingress.u_match.window\[62\]\[4\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_apb.answer_rdata\[3\]_reg/SE does not have access point
    ECO: net11012 unrouted for u_ingress.u_match.window\[62\]\[4\]_reg/SE, which has no access point
    ECO: net11092 unrouted for u_apb.answer_rdata\[3\]_reg/SE, which has no access point
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 514.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 400 violations.

The second route passed the point where the first had stopped without
another DRT-1231. Its rip-up sweep left 514 violations, against 89 in the
ECO route of trial-11, and its first repair step ran at about 29 minutes a step. The second
route ran in the same OpenROAD session as the first, and the router began
it from its own copy of the block as the first route had left it: the
sweep started at the first route's 162 violations, not at 0 (see the third
attempt). At 14:05 UTC it was in that step, and the
session ended before the route finished. The ECO stage, the final stage,
the views, the sign-off run and the own checks of rel-1 were therefore not
reached, and rel-1 has no verdict.

Also run: ``.ci/run`` with an empty HOME on a fresh clone at 1a63e3f,
beside the first attempt's first 40 minutes, at THREADS=6 and
SIGNOFF_JOBS=6, printed ``6 passed, 0 failed`` in 33.5 minutes.

Not checked at the time: why the two scan enable pins lose their access
points, and why this build's detailed route took 108.5 minutes.

Third attempt, commit c6f41a8
=============================

Cause
-----

The three ECO rounds were run again from ``9_eco_shift`` in a build folder
of their own, up to the last round's edits. In ``7_route``, in
``9_eco_shift`` and in the edited database, each of the two flops has the
same neighbours in its row at the same places, and the nets of both scan
enable pins (``net11012``, 57 pins, driven by ``wire11013``, and
``net11092``, 56 pins, driven by ``load_slew11093``) keep the same wires and
guides through all three rounds. The cells that the rounds added or moved
lie at x 21.6 to 22.0 um, y 1.1 to 1.6 um and at x 88.7 to 96.9 um, y 67.0
to 96.4 um, away from both flops (at (31.7, 50.8) and (82.6, 123.1) um).
Pin access found an access point on every pin (``#stdCellPinNoAp = 0``).

In the router's source, DRT-1231 comes from the set-up of a routing window:
it is raised when a pin of a net that the window routes lies in the window
and none of the pin's access points does. The incremental sweep takes a
net with wires into a window only around new routes, so the error needs a
routed net, a new route nearby and a window edge across the pin. A net
without wires is routed from its guides like any open net. We did not find
why these two windows took the scan enable nets in.

The second attempt's retry ran in the same OpenROAD session as the first
route, and the router kept its own copy of the block between the two runs:
its log shows no new read of the design, and the sweep began at the 162
violations that the first run had reached.

Change and run
--------------

Commit c6f41a8 moves the ECO route into ``flow/eco_route.tcl``. The last
ECO round now ends after putting the fill back and writes
``9_eco_edited``. Each route run is a new OpenROAD session on that
database; on DRT-1231 it takes the wires off the named pins' nets, writes
``9_eco_edited`` again and exits with code 3, and the Makefile starts the
next run, at most three in all. Any other error stops the stage.

The same clone was brought to c6f41a8 with ``git pull`` and the same
command run again at 14:48 UTC with SIGNOFF_JOBS=8. Every stage up to
detailed routing kept its stamp, and the ECO stage ran again:

::

    9_eco_fast   ECO: hold 1.1 ps, setup 190.3 ps, 0 slew and capacitance misses
                 ECO: 21 pins of new, resized or moved cells
    9_eco_shift  ECO: hold -2.2 ps, setup 4286.1 ps, 2 slew and capacitance misses
                 ECO: 8 pins of new, resized or moved cells
    9_eco        ECO: hold 25.5 ps, setup 2.0 ps, 2 slew and capacitance misses
                 ECO: 31 pins of new, resized or moved cells
    route run 1  ECO: route run 1, 47 open nets
                 [ERROR DRT-1231] Pin u_ingress.u_match.window\[62\]\[4\]_reg/SE does not have access point
                 [ERROR DRT-1231] Pin u_apb.answer_rdata\[3\]_reg/SE does not have access point
                 ECO: route run 1 stopped on DRT-1231, 9_eco_edited written with those nets open
    route run 2  ECO: route run 2, 49 open nets
                 [INFO DRT-0199]   Number of violations = 352.    (sweep, 22:06)
                 [INFO DRT-0199]   Number of violations = 116.    (26:59)
                 [INFO DRT-0199]   Number of violations = 10.     (1:00)
                 [INFO DRT-0199]   Number of violations = 4.
                 [INFO DRT-0199]   Number of violations = 0.
                 ECO: 0 routing violations after route run 2
                 [INFO ANT-0002] Found 0 net violations.

The ECO stage took 102 minutes (14:48 to 16:30 UTC): 11 for the three
rounds and their extractions, 30 for route run 1 and 60 for route run 2
(pin access 8:39, sweep 22:06, repair steps 28:05), at a peak of 34.5 GB.
The block keeps 499,173 um of wire and 1,070,461 vias.

Pin access took 8:39 here against 4:41 on trial-11, and the sweep 22:06
against 15:01, each at 8 threads; nothing else ran on this machine during
them. This machine, which replaced trial-11's, takes about 1.5 to 2 times as
long for the same step, and the 108.5-minute detailed route of the first
attempt (against about 65 on trial-11) is in line with that.

Sign-off and release run
------------------------

The same ``make`` went on from the routed ECO database to ``10_final``,
the views and the sign-off command, which stopped at once:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with runs/signoff.csv, so it cannot
write them too. The own checks of that ``make`` all passed (clock report
40 of 40, SLVT share, utilization, scan shift 16 of 16, divider edges 12 of
12, four-state reset 15 of 15). On the same clone and database,
``signoff run signoff/arabis_rng.toml -j 8 --record`` then ran whole in
39.4 minutes and wrote the figures:

::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS arabis_rng: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The file was committed as 94b730b, the clone brought to it with
``git pull`` (no stage's stamp changed), and the release run made with
``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=8``:

::

    PASS  slack        45 of 45 items passed, 783 s
    PASS  clocks       16 of 16 items passed, 1687 s
    PASS  routing      5 of 5 items passed, 2190 s
    PASS  drc          3 of 3 items passed, 2259 s
    PASS  mutants      2 of 2 items passed, 2352 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS arabis_rng: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the release run, from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-1
     - trial-11
   * - Setup, ``func`` at SS
     - +28.2 ps (``angle[11]_reg`` to ``cos_plus_sin[10]_reg``, lane 0)
     - +34.3 ps
   * - Hold, worst
     - +6.42 ps at FF (``search_record[58]_reg`` to ``rec_data[58]_reg``)
     - +7.40 ps at FF
   * - Clock slew at TT
     - 38.7 ps, 0 of 11,908 pins over 60 ps
     - 33.6 ps
   * - Worst data slew
     - 0.266 ns at SS (limit 0.32)
     - 0.290 ns
   * - Static IR drop
     - 1.19% (8.35 mV on VDD)
     - 1.19% (8.36 mV)
   * - Power
     - 53.5 mW
     - 53.6 mW
   * - Wire
     - 499,173 um, 1,070,461 vias, 495 um on M7
     - 500,999 um
   * - Standard cell area
     - 14,771.6 um2
     - 14,794.3 um2
   * - DRC
     - 0 violations on 87 of 435 windows; 34,229 markers in 18 stock
       rules, not judged
     - 33,791 markers in 17 stock rules
   * - Coverage, mutants
     - 97.4% lines, 96.9% branches; 29 of 30 and 18 of 20
     - the same
   * - ``rtl`` check
     - 10,930 of 11,983 registers proved; 1,053 of 36,779 compare points
       on random runs
     - 10,928 of 11,983; 1,055

The own checks on the same database:

::

    divider_edges: 12 passed, 0 failed
    reset_xcheck: 15 passed, 0 failed
    clock_report: 40 passed, 0 failed (10_final.odb)
    slvt_share: 1 passed, 0 failed (10_final.odb)
    utilization: 1 passed, 0 failed (4_place_global.odb)
    scan_shift: 16 passed, 0 failed

The timing report step (``make -j2 timing-report``), which reads
``10_final`` and its SPEF one mode and corner a session, gives +28.16 ps
setup and +25.35 ps hold in ``func`` at SS, +6.42 ps hold in ``func`` at
FF, and +15.28 and +8.19 ps hold in ``shift`` at SS and FF. The finish
stage's own summary loads both corners in one session and shows -23.5 ps
setup and -62.8 ps hold, which are not figures of this database
(runs/two_corner_summary.rst).

Hand-off set
============

``make handoff RUN=rel-1 THREADS=8`` on the release clone wrote the set
from the signed-off ``10_final`` after the release run, in about 11
minutes, with the views that the release run had written (``abstract:
586 shapes above M7 lie inside pins, 0 are obstructed``):

::

    clock_report: 40 passed, 0 failed (10_final.odb)
    handoff: 18 files listed, 0 missing or empty
    handoff: build/arabis_rng/handoff/MANIFEST written for run rel-1

The MANIFEST names commit 94b730b and database ``10_final``. Both timing
models carry arcs on 443 of their 473 pins (counted in the Liberty files).
The set stays out of the repository. Excerpts of its clock tables follow,
in ps from the clock port, without the OCV derate.

Insertion delay
---------------

::

    # func mode, SS
    tree       sinks  earliest      mean    latest  spread
    root        5695     282.3     317.6     336.9    54.6
    half         406     307.5     327.8     342.2    34.8
    quarter     5724     322.4     336.1     369.7    47.3
    generator      5      42.8      43.0      43.3     0.5
    apb           87     288.3     310.4     311.6    23.3

    # func mode, FF
    root        5695     172.1     191.5     206.3    34.2
    half         406     186.1     196.6     209.9    23.8
    quarter     5724     200.0     211.3     243.0    43.0
    apb           87     172.1     185.5     186.7    14.6

    # shift mode, SS
    root        5695     278.1     313.4     332.7    54.6
    half         406     300.5     320.9     335.3    34.8
    quarter     5724     314.6     328.2     361.8    47.3

    # shift mode, FF
    root        5695     169.6     188.9     203.8    34.2
    half         406     181.7     192.1     205.5    23.8
    quarter     5724     195.0     206.3     238.0    43.0

Crossing skew
-------------

The worst pair of each direction, out of 3,092 pairs a table:

::

    # func mode, SS
    from     to          launch   capture    skew  launch register               capture register
    quarter  root         358.1     305.4    52.7  threshold[11]_reg             u_detector.threshold_sample[11]_reg
    root     quarter      316.9     349.7    32.8  u_egress.held_record[62]_reg  rec_data[62]_reg
    half     root         339.5     314.6    24.9  u_store.old_word[62]_reg      read_data[62]_reg
    root     half         315.1     338.8    23.7  read_word[0]_reg              u_store.request_word[0]_reg

    # shift mode, SS
    quarter  root         350.2     301.2    49.0  threshold[11]_reg             u_detector.threshold_sample[11]_reg
    root     half         310.9     331.9    21.0  read_word[0]_reg              u_store.request_word[0]_reg

    # func mode, FF
    quarter  root         240.3     190.9    49.4  probe_count[2]_reg            u_rotator.probe_total[2]_reg

    # shift mode, FF
    quarter  root         235.2     188.2    47.0  probe_count[1]_reg            u_rotator.probe_total[1]_reg

Not checked
===========

- The set in a chip-level run, and the SDCs read back into a fresh timer
  on this set (done on the trial-10 set only).
- Whether a second release build from synthesis gives the same database;
  rel-1's stages up to detailed routing ran once, at 1a63e3f.
- Why the router took the two routed scan enable nets into windows whose
  edges cross their pins (DRT-1231).

Continuous integration
======================

``.ci/run`` with an empty HOME on a fresh clone at 94b730b, at THREADS=6
and SIGNOFF_JOBS=6, printed ``6 passed, 0 failed`` in 30.2 minutes (1,809
seconds), beside the hand-off target's first minutes.
