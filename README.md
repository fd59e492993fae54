# Arabis-RNG

Arabis-RNG is the upstream OFDMA probe and initial-ranging detector of a
DOCSIS 4.0 remote-PHY chip, one instance per RF port. It matches the FFT
output of up to seven OFDMA channels against the slot tables of the current
MAP, sends a detection record (timing, power, metric) for every slot, averages
repeated probe symbols, searches 24 delay hypotheses for the fine timing and
streams per-subcarrier zero-forcing pre-equalizer taps. It is one flat ASAP7
block, `arabis_rng`, clocked at 1,125 MHz, with twelve SRAM macros and two
modes, `func` and `shift`.

![Routed block, run rel-1](doc/layout.png)

The picture is the finished database of run rel-1, the release build of
version 1.0 (runs/release_1_0.rst): ingress on the west, the detector in the
middle band between the two rows of estimate banks, the rotator lanes and
tap unit east of them, and egress with the result tables on the east edge.
The die is 280.26 x 140.13 um (39,273 um2) with a core of 275.94 x 137.97 um
(38,071 um2), sized for a starting utilization of 53%.

RTL freeze: the RTL was frozen at commit 382e040. One change followed, at
commit e619dd1, for design review R24: the root-domain registers start from
the generator's registered start, so that only the generator flops sample
`qphase_in`. Any later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded in the design review. Revision
1.1 (review R25) changes the RTL only through the patch in `eco/1_1`, which
make applies to a copy in the build folder, so `rtl/` stays version 1.0's.

## Targets and measured results

Version 1.0 is signed off and released (commit 2990cc0), and a fresh clone
rebuilt it in run rel-1.1 (`make signoff` at 2065e5e on this machine):
`SIGNOFF PASS arabis_rng: 28 passed`, record 20 of 20, every own check
passed, setup +30.7 ps in `func` at SS, hold +6.21 ps, 499,138 um of wire
(runs/eco_1_1.rst). **Revision 1.1 is not signed off**. Its last sign-off
run, eco11-4 (commit 57046cb), found no routing, DRC or LVS fault and
passed every check but `goals`: the change rerouted 1,664 nets against the
revision's target of 1,200. The ECO route that holds
every kept wire (the held route) left 205 corner spacings and two shorts
in rel-1.1, because its scratch session's checker does not see them
against the held wiring; a new mend stage lets the ECO database's own
router repair them, and that router's steps changed the wires of about
490 kept nets. The verdict of eco11-4 reads `SIGNOFF FAIL ... failed:
routing, drc, lvs; open: goals` only because rel-1.1's pending rows for
those three were still listed; they are removed. Every own check of the
revision passed. Commit 8115690 makes the mend stage hold every kept net:
the router does not rip up a net whose wiring has the FIXED type, when it
reads that type before its first command. In run eco11-6 that stage
repaired rel-1.1's 207 violations in seven router steps with all 115,812
kept nets unchanged, so the mended database reroutes 1,173 nets, and the
revision's frozen check passed on it; but its routing check found
rel-1.1's two shorts again, new nets' vias on two kept nets' wires, which
the router did not report against fixed wires. Commit 2c09cd5 checks each
mend run in a session of its own and runs the mend again with the kept
nets that a marker names left free: by hand on that database, the check
found the two shorts, a second run cleared them, and the revision's
frozen and routing checks then passed with 1,175 nets rerouted against
1,200 (runs/eco_1_1.rst, run eco11-6). The pending list is empty. No
finish stage, GDS, DRC, LVS or whole sign-off run has judged that
database, and no `make signoff` from a clean checkout has built the
revision with the mend, so revision 1.1 stays not signed off.

### Version 1.0

Version 1.0 (commit 2990cc0) is **signed off** and **released**: the release
run rel-1 ended in `SIGNOFF PASS arabis_rng: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults` under the release bars
(`signoff run --release`), and every own check passed on the same database.

Every figure below comes from run rel-1 (runs/release_1_0.rst). Rel-1 is
one clone of the repository in an empty folder with an empty build folder:
it built synthesis to detailed routing at commit 1a63e3f, and the ECO stage
and everything after it at commit c6f41a8, after two fixes of the ECO route
(the stamps of every stage up to detailed routing held, since none of
their inputs changed). At c6f41a8 `signoff run --record` wrote the figures
to runs/signoff.csv (commit 94b730b), and at 94b730b
`make signoff SIGNOFF_ARGS=--release` ran the views, the whole sign-off run
and the project's own checks. runs/README.rst has the run table.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Ingress throughput | 1.0 subcarrier per root cycle | 1.0 | rel-1 release run (94b730b), workload run | met |
| Detection record latency | at most 40 root cycles | 36 | same | met |
| Block testbench | every run passes | 12 of 12 runs (17 of 17 items) | same | met |
| Coverage | 90% lines and branches | 97.4% lines, 96.9% branches | same | met |
| Mutants | 85% of all, 70% of control mutants caught | 29 of 30 (96.7%), 18 of 20 (90%) | same | met |
| Gate-level simulation | bench passes on the synthesized and routed netlists | 24 of 24 | same | met |
| Equivalence, routed against synthesized netlist | proved | 11,905 of 11,905 registers and 230 of 230 outputs proved (with `scan_en` = 0) | same | met |
| Equivalence with the RTL (`rtl` check) | proved | outputs, clocks, resets and the 760 macro inputs proved; 10,930 of 11,983 registers proved, and 1,053 of 36,779 compare points (multiplier and CORDIC cones) rest on 64 random runs of 20,000 cycles with no difference; `cordic_z[1]` bits listed under `[[retimed]]` | same | met (not a full proof) |
| Cell count | nearest 50,000 with LANES 2 to 6 | 107,365 at synthesis, 115,728 placed cells other than fill, tap and decap (LANES = 2) | same | over the estimate, see R12 and R22 and the specification's cells by unit |
| Die area | at most 39,300 um2 | 39,273 um2 (280.26 x 140.13 um) | same | met |
| Starting utilization | 53% +/- 2 | 53.1% at the floorplan, 53.0% at global placement | rel-1 floorplan report and own utilization check | met |
| Setup within 5% after placement | -44 ps on `clk_root` | +30.7 ps | rel-1 placement stage report (1a63e3f) | met |
| Setup, every clock, SS, TT and FF | 0 ps | met in `func` and `shift` (+28.2 ps in `func` at SS) | rel-1 release run | met |
| Hold, SS, TT and FF | 0 ps | met in `func` and `shift` (worst +6.42 ps at FF, +25.3 ps at SS) | rel-1 release run | met |
| Slew and capacitance | Liberty limits | no pin over (worst slew 0.266 ns of 0.32 ns at SS) | rel-1 release run | met |
| Clock slew at TT | 60 ps | 38.7 ps at worst, 0 of 11,908 clock pins over | rel-1 release run | met |
| Insertion delay at SS | 350 ps root, 420 ps divided | 336.9 root, 342.2 half, 369.7 quarter (361.8 in `shift`), latest sink | own clock report, rel-1 | met |
| Skew within each tree | 80 ps | 54.6 root, 34.8 half, 47.3 quarter at SS | own clock report, rel-1 | met |
| Skew across crossings | 80 ps | 23.7 to 52.7 ps in `func` and 21.0 to 49.0 ps in `shift` at SS; 14.7 to 49.4 ps at FF | own clock report, rel-1 | met |
| Port skew at port registers | 5% of the period (44 ps) | 6.1 ps on `clk_root` at SS; the clock generator flops that sample `qphase_in` sit about 275 ps early on their own tap by design and are listed as offset registers with that reason (R24) | rel-1 release run | met |
| SLVT share | at most 35% of cells | 14.4% of all 274,949 standard cells, 15.0% of the 115,728 other than fill, tap and decap | own SLVT check, rel-1 | met |
| Static IR drop | 3% per rail | 1.19% (8.35 mV) | rel-1 release run | met (estimate: SRAM power from the specification) |
| Power | reported | 53.5 mW on the workload run | rel-1 release run | reported (estimate) |
| Routing | no open, short or DRC fault, M2 to M7 | 0 violations after detailed routing and after the ECO route, 499,173 um of wire | rel-1 | met |
| DRC and LVS | clean | DRC passes on the 87 of 435 windows that the deck ran (34,229 markers in 18 rules that stock blocks also break, not judged); LVS passes with the SRAMs as black boxes | rel-1 release run | met |
| Scan shift through every chain | 16 chains pass | 16 of 16 on the routed netlist (11,882 scan flops) | own scan shift, rel-1 | met |
| Divider edges and four-state reset | pass | 12 of 12 and 15 of 15 | own simulations, rel-1 release run | met |

### Revision 1.1

Every figure below comes from run eco11-4 (runs/eco_1_1.rst): rel-1.1's
revision database (patch, locked rounds, held route, repair rounds, built
at 2065e5e to 18307cc on rel-1.1's version 1.0), mended by the stage of
commit 57046cb run by hand with make's settings, then
`make signoff-1-1 SIGNOFF_ARGS=--record` at 57046cb from the finish stage,
with `make own-checks-1-1` in the same command. Where a figure differs
from version 1.0's, the version 1.0 figure is in the table above.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Block testbench | every run passes | 12 of 12 runs (17 of 17 items) on the patched RTL, and the five counter-clear runs of the extra bench | eco11-4 revision sign-off run (57046cb) | met |
| Coverage | 90% lines and branches | 97.4% lines, 97.2% branches with the extra bench | same | met |
| Mutants | 85% of all, 70% of control mutants caught | 29 of 30 (96.7%), 18 of 20 (90%), the same three survivors as version 1.0 | same | met |
| Gate-level simulation | bench passes on the synthesized and routed netlists | 24 of 24 (the twelve runs on both netlists) | same | met |
| Equivalence, ECO netlist against the patched RTL synthesized again | proved | 6 of 6 items | same | met |
| Equivalence with the patched RTL (`rtl` check) | proved | 7 of 7 items | same | met |
| Frozen layout against version 1.0 | ports, pins, pin order, outline, placement and clock tree kept | 7 of 7 items; the 316 removed dead cells listed, no cell moved | same | met |
| Size of the change | at most 560 added, 330 removed, 40 resized cells and 1,200 nets rerouted | 487 added, 316 removed, 0 resized, 0 moved, 1,664 nets rerouted (1,124 of them the patch's own new, removed and re-pinned nets); with the mend of 2c09cd5, 1,175 nets rerouted and the size items of `goals` passed | same; the 1,175 from eco11-6's second mend run (2c09cd5, by hand, frozen, goals and routing checks only) | missed in eco11-4; met in eco11-6's partial check |
| Setup, every clock, SS, TT and FF | 0 ps | met in `func` and `shift` (+30.7 ps in `func` at SS) | same | met |
| Hold, SS, TT and FF | 0 ps | met in `func` and `shift` (worst +8.05 ps) | same | met |
| Slew and capacitance | Liberty limits | no pin over | same | met |
| Insertion delay at SS | 350 ps root, 420 ps divided | 336.5 root, 342.5 half, 367.0 quarter, latest sink | own clock report, eco11-4 | met |
| Skew within each tree | 80 ps | 54.5 root, 34.4 half, 44.7 quarter at SS | same | met |
| Skew across crossings | 80 ps | 24.7 to 50.4 ps in `func` and 21.8 to 46.9 ps in `shift` at SS; 17.2 to 46.5 ps in `func` at FF | same | met |
| SLVT share | at most 35% of cells | 14.5% of all 274,816 standard cells, 15.1% of the 115,897 other than fill, tap and decap | own SLVT check, eco11-4 | met |
| Starting utilization | 53% +/- 2 | 53.0%, version 1.0's global placement, which the revision keeps | own utilization check, eco11-4 | met |
| Static IR drop | 3% per rail | 1.19% (8.35 mV) | eco11-4 revision sign-off run | met (estimate: SRAM power from the specification) |
| Power | reported | 53.5 mW on the workload run | same | reported (estimate) |
| Routing | no open, short or DRC fault, M2 to M7 | no fault, 507,641 um of wire (the router's markers of rel-1.1, 205 corner spacings and 2 shorts, repaired by the mend stage) | same | met |
| DRC and LVS | clean | no DRC marker and no LVS fault found (the three checks' only failed item was rel-1.1's stale pending row) | same | met |
| Scan shift through every chain | 16 chains pass | 16 of 16 on the ECO netlist (11,882 scan flops) | own scan shift, eco11-4 | met |
| Divider edges and four-state reset | pass | 12 of 12 and 15 of 15 on the patched RTL | own simulations, eco11-4 | met |

## Release 1.0

Version 1.0 is commit 2990cc0, and the database that release run rel-1
built and judged. The release run ran at commit 94b730b, and 2990cc0
differs from it only in the README, doc/ and runs/. A tag `v1.0` marks
2990cc0 where tags are fetched, but a clone of main alone carries none, so
the release is known by its commit. `make handoff` writes the hand-off set of doc/integration.rst from
that database into
`build/arabis_rng/handoff`: the routed database, GDS, abstract LEF, routed
netlist, SPEF, one SDC for each mode, one Liberty model for each of SS and
FF, the scan chains, the insertion-delay and crossing-skew tables of both
modes at SS and FF, and a MANIFEST with the SHA-256 of every file, the run
and the commit. On the release clone, `make handoff RUN=rel-1` wrote the
18 files of the set with no file missing or empty; runs/release_1_0.rst
has the excerpts of its clock tables.

Known limits of the release:

- The SRAM timing and power views are typical only, so every figure on an
  SRAM path, power and IR drop is an estimate.
- The `rtl` check is not a full proof: 1,053 compare points rest on random
  runs (see the table).
- Three mutants survive: `est_match` stuck at 1 in the gearbox, and two
  control mutants in the result-table and APB handshakes.
  runs/bench_mutants.rst traces each to the ports and gives the reason that
  no allowed input shows it.
- The plan's finer tree targets stay partly open: the root tree's mean is
  317.6 ps at SS against 335 to 345 ps, the quarter tree's latest sink
  369.7 ps against 360 ps, and the trees spread by 54.6, 34.8 and 47.3 ps
  against 30 ps. The limits themselves are met.
- The Liberty models are of `func` only, without the port drivers, the OCV
  derate and the clock uncertainty, which the chip applies itself. No
  chip-level run has read the hand-off set.
- The ECO route uses the detailed router's step commands, which its help
  leaves out, and keeps the full router's memory peak (34.5 GB in rel-1).
  On DRT-1231 it routes again in a new session with the named pins' nets
  open; in rel-1 that cost one extra run of 30 minutes, and why the router
  took those two routed nets into its windows was not found.
- The finish stage's own summary reads both corners in one session and
  shows -23.5 ps setup and -62.8 ps hold on rel-1, because the timer then
  gives the divided clocks the slow corner's late and the fast corner's
  early source latency at both corners. The figures to quote come from
  `make -j2 timing-report THREADS=4`, which times the finished database one
  mode and corner a session and writes
  `build/arabis_rng/reports/timing_report/10_final.slack.rpt`. On rel-1 it
  reads +28.16 ps setup in `func` at SS and +6.42 ps hold at FF, as the
  sign-off run does (runs/two_corner_summary.rst).

## Release 1.1

Revision 1.1 lets software clear `BUSY_COUNT`, `FULL_COUNT` and
`ABORT_COUNT` between measurement intervals. A write to one clears it,
whatever the data, and ends without `apb_pslverr`. An event counted in the
`clk_quarter` cycle of the clear is kept, so the counter then holds that
cycle's events. `ID` reads `0x41524E02`. Every other register, port and
timing is version 1.0's (interface, Registers and Where requests meet).

The change is a functional ECO on version 1.0's finished database, as the
statement of work asks for a change requested as an ECO:

- `eco/1_1/counter_clear.patch` changes the RTL, the model and the
  testbench. Make applies it to a copy in `build/arabis_rng_1_1/src`, so
  `make` still rebuilds version 1.0 unchanged.
- `make revision-1-1` synthesizes the copy, finds the registers whose next
  state changes, brings their new logic into version 1.0's `10_final`,
  sweeps the logic left dead, places the new cells with every other cell
  held, routes only the touched nets, repairs in both modes at SS and FF,
  routes again what the repair changed, lets the ECO database's router
  mend the violations that the held route could not see, and writes the
  GDS (runs/eco_1_1.rst).
- `signoff/arabis_rng_1_1.toml` includes the same locked limits, freezes
  ports, pins, pin order, outline, placement and clock tree against
  version 1.0's database, lists the 316 removed cells, and holds the change
  to 560 cells added, 330 removed, 40 resized and 1,200 nets rerouted
  (first 1,000, set from a figure that left the new nets out; the
  configuration gives the reason).
- `make signoff-1-1` builds the revision from an existing version 1.0
  database and signs it off; `make signoff` runs version 1.0 and then the
  revision. `make handoff-1-1` writes the revision's hand-off set.

The revision's sign-off run of eco11-2 passed 28 checks and failed
`goals` on `nets_rerouted` (1,963 against 1,000; 488 cells added, 316
removed, 0 resized, 9 moved). Run rel-1.1 rebuilt it from a fresh clone
with the held route and locked repair rounds: 24 checks passed, `frozen`
with no moved cell, and `routing`, `drc` and `lvs` failed on the held
route's corner spacings and two shorts, with 1,173 nets rerouted against
1,000 (runs/eco_1_1.rst). Run eco11-4 added the mend stage to rel-1.1's
database: routing, DRC and LVS then found no fault and every other check
passed, but the mend's router changed the wires of 498 kept nets, and
the change rerouted 1,664 nets against 1,200. Since 8115690 the mend holds
the kept nets, and in run eco11-6 its database rerouted 1,173 nets and
passed the frozen check; it has not had a whole sign-off run. Revision 1.1
is therefore not signed off.

The picture [doc/layout_1_1.png](doc/layout_1_1.png) shows run rel-1.1's
finished database (the mend of eco11-4 moved and added no cell, so its
placement is the same) of the revision with the 487 cells that it adds to
version 1.0 drawn 1 um larger in white (481 cells of the patch, one hold
buffer and five slew buffers of the repair rounds). They sit between the APB block and
ingress in the north-west, near the registers that they feed, with a few
along the estimate banks.

Known limits of the revision:

- The five counter-clear runs are an extra bench, because the bench of
  design.json already holds its twelve runs, the most allowed. The
  sign-off command runs them in its coverage and mutant checks on the RTL.
  Its bench and gate-level checks run the twelve runs only, so the new runs
  have not run on a netlist.
- From the ports the bench cannot tell a clear that keeps the event of its
  own cycle from one that lands a cycle later and drops it. A hand-made
  mutant that drops that event is not caught. No mutant of the sign-off
  command's draw lands in the counter logic. A clear cut by `presetn` is
  not tested.
- `before_commit`, one of the twelve runs, writes the three counters. Its
  check now expects the revision's answer (no `apb_pslverr`) instead of
  version 1.0's. Every other check of the twelve runs is unchanged.
- The patch adds 481 cells where the change needs fewer. The copy stops
  only where a gate hashes to an existing net, and synthesis mapped the
  counters' incrementers and the discard sum differently from version 1.0,
  so they were copied afresh and the old ones removed. 123 registers that
  synthesis restructured without a change of function (64 rounds of 65,536
  random values) keep their logic, which the `equiv` check proves.
- Run eco11-2's repair rounds moved nine cells of version 1.0 by up to
  0.8 um to fit six slew buffers, and its frozen table listed them. The
  rounds now hold every cell that they neither add nor resize
  (`flow/eco_locked.tcl`), and the nine are off the list. In rel-1.1 the
  frozen check found no moved cell.
- Run eco11-2's ECO routes ripped up kept nets around their violations
  (1,963 nets rerouted for 803 open ones, 82 and 79 minutes at about
  35 GB). The held route (`flow/eco_held_route.tcl`) routes the open nets
  in a scratch session in which every other net is special wiring, and
  copies their wires back. In run rel-1.1 it routed the 803 nets in four
  runs and 72 minutes at six threads (peak 10.6 GB), and let go 51 held
  nets, three clock leaf nets among them, which it routed again. Its
  result broke the wiring: 205 corner spacings and two shorts that the
  scratch route did not report. The scratch session's checker misses such
  violations against special wiring: a scratch DEF with one net of four
  violating pairs left regular showed two of the four, and the ECO
  database's checker shows all 207. Checking each run's wires in the ECO
  database and routing the failed nets again (run eco11-3) did not
  converge. The mend stage (`flow/eco_mend.tcl`) repairs them with the ECO
  database's router, which routes the 175 changed nets in violations again.
  In eco11-4 it also ripped up 498 kept nets beside them; since 8115690
  it gives every kept net the FIXED wire type before the router reads the
  database, and in eco11-6 it held all 115,812 of them (60 minutes,
  40.5 GB at eight threads), but then two of rel-1.1's shorts, where a new
  net's via lands on a kept net's wire, stayed, and the router did not
  report them against the fixed wires. Since 2c09cd5 a check in a session
  of its own finds such shorts and the mend runs again with the kept nets
  that they name left free (a second run cleared both, with two more nets
  rerouted). That loop has run only piece by piece, by hand. The held wiring drops the clock nets' nondefault spacing, so the router keeps
  only the default spacing to them. A scratch DEF cropped to the cells near
  the open nets (`HELD_ROUTE_REACH`) was read back but has not routed a
  revision, so the flow keeps every cell.
- Run eco11-4's mend stage ran by hand on rel-1.1's repaired database,
  with make's settings and the committed scripts, and the stamps were
  refreshed by hand before `make signoff-1-1` went on from the finish
  stage. Run eco11-6's mend also ran by hand, and only the frozen, goals
  and routing checks have judged its database, before the finish stage.
  No run has yet built the revision with the mend stage from a clean
  checkout.
- The FIXED type is set by encoding each kept net's wire again op by op
  (`flow/eco_wire_type.tcl`), since OpenDB has no call that changes it.
  The stage stops unless each new wire equals the old in everything but the
  type bits, and that stop has not been seen on a bad input; the DEF
  comparison after the router has (tests/faults).
- Run rel-1.1 did not build the revision in one unbroken `make signoff`.
  The held route stopped on one short after its third run, the limit then;
  with the limit raised to five the stage went on by hand from the
  database of its second run, the stage's stamp was refreshed, and
  `make signoff-1-1` went on from the repair rounds (runs/eco_1_1.rst).
  Version 1.0's part of that `make signoff` ran whole from the fresh
  clone's synthesis and power grid.

## What is closed and what is open

Closed: the specification, the interface, the integration notes, the review
table, the RTL of every unit (frozen, see above), the reference model and the
twelve-run block testbench, which passes on the RTL and on both netlists
under the sign-off command with coverage and mutants. The flow runs from RTL
to a routed, extracted database, an ECO stage that routes only the nets its
rounds changed, and a GDS. `make views` writes the hand-off views and
`make handoff` the hand-off set. Release 1.0 is built, signed off under the
release bars as commit 2990cc0. The pending list is empty. `.ci/run`, with an
empty HOME on a fresh clone at commit 94b730b (THREADS=6), printed
`6 passed, 0 failed` in 30.2 minutes. From commit 77b7d4b on, CI runs the
function checks and simulations beside the flow. At d8967c9 it printed
`6 passed, 0 failed` in 33.7 minutes against 36.9 minutes for the
sequential steps of 2990cc0, both on a machine shared with other builds
At 8085973, with
THREADS=4 beside a version 1.0 build, it printed `7 passed, 0 failed` in
23.3 minutes, the seventh step being revision 1.1's function checks
(runs/ci_time.rst).

Revision 1.1 is built as an ECO on version 1.0's database with its own
sign-off configuration, run record and hand-off set. Its sign-off run in
eco11-4 found no routing, DRC or LVS fault and passed every check but
`goals`, and every own check passed.

Open: revision 1.1's sign-off. Its last whole sign-off run (eco11-4)
failed `goals` with 1,664 nets rerouted against 1,200. The mend stage of
8115690 holds the kept nets, and its database in run eco11-6 rerouted
1,173 nets and passed the frozen check, but left two shorts (routing
check). With the check and second run of 2c09cd5 the database rerouted
1,175 nets and passed the frozen and routing checks; nothing else has
judged it, so the revision is not signed off. With rel-1.1's stale rows gone (ccdc1a5),
`--only routing,drc,lvs,frozen,goals` on eco11-4's database passed
routing, drc, lvs and frozen and failed goals (runs/eco_1_1.rst).
A `make signoff` from a clean checkout that builds version 1.0 and the
revision in one unbroken run has not been done: in rel-1.1 version 1.0's
part passed whole and the revision's held route needed a fourth run by
hand, and in eco11-4 and eco11-6 the mend stage ran by hand. Run eco11-7,
a `make signoff` in a fresh clone of 59c409f whose flow files moved to
8115690 during version 1.0's detailed route, was paused for eco11-6 and
then stopped during version 1.0's sign-off run, since it could not end
within the session; no verdict came from it. Version 1.0 has nothing open that the sign-off command or the own
checks judge. The known limits above stay as they are written.

Earlier runs: trial-11 (commits 7dbe255, 426fffe and 3a16062) was the first
signed-off database, on a machine that has since been replaced; its
figures stay in runs/trial11.rst and runs/README.rst as the figures of that
run.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, layout pictures of version 1.0 and revision 1.1 |
| `eco/1_1/` | revision 1.1's patch of the RTL, model and testbench |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-accurate reference model (SystemVerilog package) |
| `tb/` | block testbench and the SRAM behavioural models |
| `tests/unit/` | unit testbenches |
| `tests/sim/` | testbenches of the own simulations (divider edges, four-state reset, scan shift) |
| `tests/cases/` | bad inputs of the own checks: a divider patch, a clock fixture netlist with its SDCs, a top whose `rec_valid` no reset reaches |
| `tests/faults/` | the runner that builds the fixtures and expects exactly the bad inputs to fail (`make check-faults`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow on OpenROAD and Yosys, one script a stage, block files in `flow/arabis_rng/`, the functional ECO patcher (`eco_patch.py`, `eco_functional.tcl`) |
| `mk/` | make rules of the checks, the hand-off set and revision 1.1 |
| `scripts/` | own checks, table generator, CI steps |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and the installed sign-off command `signoff`,
which judges every check of the block. Nothing of the kit is copied into the
repository.

## Use

    make synth floorplan pdn place      # the flow through placement, build/arabis_rng/
    make scan cts groute route finish   # scan, the trees, repair on global routes, routing, extraction and GDS (8_finish)
    make eco final                      # ECO rounds on the routed database with an incremental route, then 10_final
    make -j2 timing-report THREADS=4    # slack of 10_final in each mode and corner, one session each
    make views                          # GDS, LEF, netlist, SPEF, SDC of each mode, Liberty of each corner
    make handoff                        # the hand-off set of doc/integration.rst in build/arabis_rng/handoff
    make clock-slew CLOCK_SLEW_STAGE=6_cts_tree  # clock pin slew at TT on any stage, a reading for run records
    make bench                          # signoff's lock, design and bench checks
    make own-checks                     # the project's own checks on the built databases
    make check-faults                   # each own check on its good input and its bad input from tests/cases
    make signoff                        # version 1.0 to 10_final, its views, sign-off run and own checks, then the same for revision 1.1
    make signoff SIGNOFF_ARGS=--record  # the same, and the run's figures written to runs/signoff.csv
    make signoff SIGNOFF_ARGS=--release # the same under the release bars, compared with runs/signoff.csv
    make revision-1-1                   # revision 1.1: the patched copy, its synthesis and the ECO on 10_final, in build/arabis_rng_1_1/
    make signoff-1-1                    # revision 1.1 alone from an existing version 1.0 database: ECO, views, sign-off run, own checks
    make handoff-1-1                    # revision 1.1's hand-off set in build/arabis_rng_1_1/handoff
    make image-1-1                      # revision 1.1's layout picture with the added cells marked
    make bench-1-1                      # signoff's lock, design and bench checks of the patched sources
    make -j2 timing-report BUILD_DIR=build/arabis_rng_1_1 THREADS=4  # revision 1.1's slack, one mode and corner a session

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks with coverage and mutants,
the lock, design and bench checks of revision 1.1's patched sources, the flow
through global placement, `signoff run --early` on the placed database, the
floorplan and scan target check, and the divider-edge and four-state reset
simulations. The function checks and the two simulations need only the RTL,
so they run beside the flow, and the early run and the floorplan check run
together once the block is placed. Each step writes its own log in
`build/ci/logs/`, and the target prints each step's verdict and
`N passed, M failed` at the end.

Stages rebuild when the content of their inputs changes. `build/` may be a
link to a cache folder; a clean checkout rebuilds everything with `make`.
