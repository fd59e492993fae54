============================
Release 1.0 build, run rel-1
============================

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
