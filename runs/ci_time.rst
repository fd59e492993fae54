=======
CI time
=======

CI (``.ci/run``, which calls ``make ci`` and so ``scripts/ci.sh``) runs six
steps: the sign-off command's function checks with coverage and mutants,
the flow through placement, ``signoff run --early`` on the placed database,
the floorplan check, and the divider-edge and four-state reset simulations.
Up to commit 2990cc0 the steps ran one after the other. At 94b730b, on a
fresh clone with an empty HOME, THREADS=6 and SIGNOFF_JOBS=6, CI took 30.2
minutes. The statement of work aims at 20.

Where the time goes
===================

We ran the steps one at a time as ``make`` targets at commit 2159bc6
(flow, constraints and checks as at 2990cc0) in a clone with an empty build
folder, at THREADS=6 and SIGNOFF_JOBS=6, and timed each with
``/usr/bin/time``. ``make place`` was split into its four stages. The
placement stage was split by the file times of ``4_place_global.odb`` and
``4_place.odb``.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - CPU seconds
     - Needs
   * - function checks (``make mutants``)
     - 473
     - 1,981
     - RTL
   * - synthesis
     - 322
     - 348
     - RTL
   * - floorplan
     - 59
     - 82
     - synthesis
   * - power grid
     - 132
     - 132
     - floorplan
   * - placement: both global placements, checks, ``4_place_global``
     - 720
     -
     - power grid
   * - placement: repair, legalization, ``4_place``
     - 179
     -
     -
   * - placement, whole stage
     - 905
     - 1,586
     - power grid
   * - early run
     - 266
     - 613
     - placement
   * - floorplan check
     - 18
     - 17
     - placement
   * - divider edges
     - 1
     - 1
     - RTL
   * - four-state reset
     - 3
     - 2
     - RTL
   * - total
     - 2,179
     -
     -

The function checks took a fifth of the run and need only the RTL, yet
synthesis waited for them. The early run and the floorplan check both read
the placed database and ran one after the other, and each ``make`` hashed
the stage stamps again (5 to 10 s for the 50 MB databases). Synthesis,
floorplan and power grid use about one core, so the machine had room for
the function checks beside them.

Change
======

``scripts/ci.sh`` now starts three lanes at once, each step with its own
log in ``build/ci/logs/``:

- flow: ``make place``, then ``make early`` and ``make check-floorplan``
  together;
- function: ``make mutants``, with one signoff job fewer than
  SIGNOFF_JOBS, because synthesis runs beside it;
- simulation: ``make divider-edges``, then ``make reset-xcheck``.

The two steps after placement are given the placed database with
``make -o``, so neither visits the stamps while the other might rewrite
one. A failed placement now counts the early run and the floorplan check as
failed with ``not run`` in their logs, where before each ``make`` started
the flow again. The summary gives each step's verdict lines, the last 40
lines of a failing step's log, and ``N passed, N failed``. No stage script,
constraint, stamp input or flow thread count changed.

Results
=======

Every run below was a fresh clone in ``build/`` of the working clone, run
with ``env -i`` (PATH, an empty HOME, FLOW_HOME, THREADS=6, SIGNOFF_JOBS=6,
CI=true). The machine was shared with routing, ECO and sign-off runs of
other builds, so the same stage took up to half again as long from one run
to the next. The mean cores are the run's CPU time over its wall time, and
the peak is the highest 10 s sample of its processes.

.. list-table::
   :header-rows: 1

   * - Step
     - 2990cc0, one after the other (s)
     - 77b7d4b, lanes (s)
     - d8967c9, lanes (s)
     - d8967c9, lanes (s)
   * - function checks
     - 436 (-j 6)
     - 593 (-j 5), beside synthesis
     - 484 (-j 5), beside synthesis
     - 623 (-j 5), beside synthesis
   * - synthesis
     - 282
     - 378
     - 284
     - 414
   * - floorplan
     - 63
     - 89
     - 65
     - 76
   * - power grid
     - 164
     - 183
     - 165
     - 189
   * - placement stage
     - 1,033
     - 1,112
     - 1,220
     - 1,411
   * - early run
     - 218
     - 179
     - 281
     - killed after 41 s (see below); 287 on a rerun
   * - floorplan check
     - 13
     - 13, beside the early run
     - 22, beside the early run
     - 23, beside the early run
   * - simulations
     - 2
     - 2, beside synthesis
     - 2, beside synthesis
     - 3, beside synthesis
   * - total
     - 2,212
     - 1,949
     - 2,023
     - 2,143 (5 passed, 1 failed)
   * - one-minute load average of the machine
     - 7.4 to 15.0
     - 7.7 to 18.0
     - 2.2 to 18.6
     - 11.2 to 21.7
   * - mean and peak cores of the run
     - 2.2 and 6.3
     - 2.5 and 6.5
     - 2.4 and 6.7
     - 2.2 and 5.9

The new total is the flow lane (synthesis to placement) plus the early run.
The function checks ended before placement began in every run, and in the
second lane run, at a load like the sequential run's, synthesis, floorplan
and power grid took 284, 65 and 165 s beside them against 282, 63 and 164 s
alone. The lanes therefore take the function checks and the floorplan check
off the path, 450 to 640 s on this machine. The longer placement and early
times of the lane runs came with a heavier load from the other builds (16
to 18 during the early run of the second lane run, and 11 to 22 throughout
the third).

In the third run the early run stopped after 41 s:

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    make[1]: *** [mk/checks.mk:19: early] Error 143

Exit 143 is a SIGTERM from outside the run. Its six STA sessions had
started and left empty logs, and the machine shows no memory kill. CI
counted it, printed ``5 passed, 1 failed`` with the log's last lines, and
exited non-zero. The same command on the same database then passed
(``SIGNOFF PARTIAL``, placement, exceptions, constrained and sdc passed, in
287 s). We did not find what sent the signal.

The databases did not change: ``1_synth.v``, ``2_floorplan.odb``,
``3_pdn.odb``, ``4_place_global.odb`` and ``4_place.odb`` of every run have
the same MD5 sums as those of the CI build at 94b730b. The mutants run
judged every mutant as before (47 caught, 1 equivalent, 1 set aside, 3
survivors, numbers 16, 93 and 106).

Read against the quieter CI run at 94b730b, whose build folder gives the
stage times (synthesis 232 s, floorplan 52 s, power grid 150 s, placement
770 s, early run about 160 s), the lanes would take about 1,370 s (23
minutes) on that machine state, against its 1,809 s.

What was not reached or checked
===============================

The 20-minute aim is not reached. The flow lane alone took 1,420 to
2,100 s here, and global placement is most of it. A shorter path would need
more threads for the flow, which changes the database, or the early run on
the synthesized netlist instead of the placed database, which drops its
placement check. We made neither change.

A failed placement and a failed simulation were run only with a stand-in
``make`` that fails one named target, and gave ``3 passed, 3 failed`` and
``5 passed, 1 failed`` with exit 1. A failing step after placement was seen
for real in the third lane run. CI with THREADS and SIGNOFF_JOBS unset (8 and
8 from the Makefile) was not run. ``.ci/run`` now also stops when FLOW_HOME
holds no ASAP7 platform. With ``env -i`` and no FLOW_HOME it printed
``missing kit: no platforms/asap7 under FLOW_HOME ''`` and
``0 passed, 1 failed`` and exited 1.

CI at 8085973
=============

``.ci/run`` with an empty HOME on a fresh clone at commit 8085973
(THREADS=4, under ``nice -n 19``), beside a version 1.0 build at eight
threads on the same machine, printed ``7 passed, 0 failed`` in 1,395 s
(23.3 minutes). The seventh step is the lock, design and bench checks of
revision 1.1's patched sources (``make bench-1-1``, 89 s). Step times:
placement 1,223 s, early run 172 s, floorplan targets 10 s, function checks
and mutants 380 s, revision 1.1's function checks 89 s, divider edges and
four-state reset 1 s. The flow lane is the whole of the time, as before.

CI at aa54be4
=============

``.ci/run`` with an empty HOME on a fresh clone at commit aa54be4
(THREADS=4, SIGNOFF_JOBS=4), beside revision 1.2's sign-off run at eight
jobs, printed ``7 passed, 0 failed`` in 1,048 s (17.5 minutes). The steps
are now the function checks with coverage and mutants, whose extra bench
holds the counter-clear runs and the three fault runs (682 s), placement
(880 s), the early run (168 s), the floorplan targets (9 s), and the
divider-edge, four-state reset and ``reset_paths`` checks (4 s together).
Revision 1.1's own function step is gone with its rules.

CI at 04e85cc
=============

``.ci/run`` with an empty HOME on a fresh clone at commit 04e85cc
(THREADS=8, SIGNOFF_JOBS=8, with the machine otherwise idle) printed
``8 passed, 0 failed`` in 593 s (9.9 minutes). The new unit-test step took
63 s in the simulation lane, which ends long before placement (526 s), so
it adds nothing to the total. The function checks took 240 s and the early
run 67 s.
