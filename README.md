# Arabis-RNG

Arabis-RNG is the upstream OFDMA probe and initial-ranging detector of a
DOCSIS 4.0 remote-PHY chip, one instance per RF port. It matches the FFT
output of up to seven OFDMA channels against the slot tables of the current
MAP, sends a detection record (timing, power, metric) for every slot, averages
repeated probe symbols, searches 24 delay hypotheses for the fine timing and
streams per-subcarrier zero-forcing pre-equalizer taps. It is one flat ASAP7
block, `arabis_rng`, clocked at 1,125 MHz, with twelve SRAM macros and two
modes, `func` and `shift`.

![Routed block, run r12-4](doc/layout_1_2.png)

The picture is the finished database of run r12-4, revision 1.2
(runs/revision_1_2.rst): ingress on the west, the detector in the middle
band between the two rows of estimate banks, the rotator lanes and tap unit
east of them, and egress with the result tables on the east edge. The die
is version 1.0's 280.26 x 140.13 um (39,273 um2) with a core of 275.94 x
137.97 um (38,071 um2), in which revision 1.2 starts at 53.5%.

## Status

The sources are revision 1.2. It carries revision 1.1's counter clear and
the mends of five faults of revision 1.1 (design review R26 to R30): the
store decision at a MAP start that starts a search, the pass flag of a
probe list entry, an APB write met by a short `rst_n` pulse, and the
assertion of `rst_n` into the divider flops and into the SRAM macro pins.
Since the mends touch the clock generator and all twelve macros' enables,
revision 1.2 is laid out anew from synthesis by `make`, with the same
floorplan, pins, power grid and clock scripts as version 1.0.

**Revision 1.2 is signed off.** Run r12-4, `make signoff THREADS=8
SIGNOFF_ARGS=--record` at commit 6d2e882 from synthesis, ended in
`SIGNOFF PASS arabis_rng: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, and every own check passed on the same
database. Setup is +33.9 ps in `func` at SS, hold +7.7 ps at FF, and
signoff/pending is empty. The floorplan keeps version 1.0's outline since
6d2e882, after run r12-3 of the same RTL grew its die over the limit
(runs/revision_1_2.rst). Revision 1.2 has not had a release run
(`--release`) or `make handoff`.

Version 1.0 (commit 2990cc0) is signed off and released; `make` at that
commit rebuilds it. Revision 1.1, the counter clear as a functional ECO on
version 1.0's database, is not signed off (see below). Its make rules
(`mk/revision_1_1.mk`), patch (`eco/1_1`), ECO scripts (the ones that
only `mk/revision_1_1.mk` calls, see the layout of the repository) and sign-off configuration (`signoff/arabis_rng_1_1.toml`)
stay in the tree, outside the build and CI, and run at commit ea2b5eb,
where `rtl/` is still version 1.0's.

## Targets and measured results

### Revision 1.2

Every figure below comes from run r12-4 (runs/revision_1_2.rst):
`make signoff THREADS=8 SIGNOFF_ARGS=--record` at 6d2e882, which built the
block from synthesis to `10_final`, its views, the sign-off run and the own
checks in one make.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Ingress throughput | 1.0 subcarrier per root cycle | 1.0 | r12-4 sign-off run (6d2e882), workload run | met |
| Detection record latency | at most 40 root cycles | 36 | same | met |
| Block testbench | every run passes | 12 of 12 runs (17 of 17 items); the 8 extra runs pass in the coverage and mutant checks | same | met |
| Coverage | 90% lines and branches | 97.5% lines, 97.2% branches | same | met |
| Mutants | 85% of all, 70% of control mutants caught | 28 of 30 (93.3%), 18 of 20 (90%) | same | met |
| Gate-level simulation | bench passes on the synthesized and routed netlists | 24 of 24 | same | met |
| Equivalence, routed against synthesized netlist | proved | 11,909 of 11,909 registers and 230 of 230 outputs | same | met |
| Equivalence with the RTL (`rtl` check) | proved | outputs, clocks, resets and the 760 macro inputs proved; 10,929 of 11,987 registers proved, the rest with no difference in 64 random runs of 20,000 cycles | same | met (not a full proof) |
| Clock-domain crossings | every crossing has its scheme's structure | 8 of 8 items, 92 crossings | same | met |
| Cell count | nearest 50,000 with LANES 2 to 6 | 109,172 at synthesis, 103,305 logic cells without buffers and ties (LANES = 2) | same | over the estimate, see R12 and R22 |
| Die area | at most 39,300 um2 | 39,273 um2 (280.26 x 140.13 um, version 1.0's outline) | same | met |
| Starting utilization | 53% +/- 2 | 53.5% at the floorplan, 53.2% at global placement | r12-4 floorplan log and own utilization check | met |
| Setup within 5% after placement | -44 ps on `clk_root` | +46.6 ps | r12-4 placement stage | met |
| Setup, every clock, SS, TT and FF | 0 ps | met in `func` and `shift` (+33.9 ps in `func` at SS) | r12-4 sign-off run | met |
| Hold, SS, TT and FF | 0 ps | met in `func` and `shift` (worst +7.7 ps at FF, +25.4 ps in `shift` at SS) | same | met |
| Recovery and removal | 0 ps | recovery +354.7 ps at SS, removal +34.3 ps at FF (`arm_hold_reg` to `quarter_reset_reg`) | same | met |
| Slew and capacitance | Liberty limits | no pin over (worst slew 0.284 ns of 0.32 ns at SS) | same | met |
| Clock slew at TT | 60 ps | 37.1 ps at worst, 0 of 11,912 clock pins over | same | met |
| Insertion delay at SS | 350 ps root, 420 ps divided | 338.5 root, 351.0 half, 350.0 quarter (332.4 root in `shift`), latest sink | own clock report, r12-4 | met |
| Skew within each tree | 80 ps | 38.3 root, 39.3 half, 38.6 quarter at SS | same | met |
| Skew across crossings | 80 ps | 28.7 to 42.3 ps in `func` and 20.9 to 34.5 ps in `shift` at SS; 18.9 to 40.5 ps in `func` at FF | same | met |
| Port skew at port registers | 5% of the period (44 ps) | 0.6 ps on `clk_root` at SS, generator flops listed as offset registers (R24) | r12-4 sign-off run | met |
| SLVT share | at most 35% of cells | 16.9% (19,789 of 116,894 cells that the check counts) | own SLVT check, r12-4 | met |
| Static IR drop | 3% per rail | 1.19% (8.34 mV) | r12-4 sign-off run | met (estimate: SRAM power from the specification) |
| Power | reported | 53.7 mW on the workload run | same | reported (estimate) |
| Routing | no open, short or DRC fault, M2 to M7 | 0 violations after detailed routing and after the ECO route, 505,079 um of wire | same | met |
| DRC and LVS | clean | DRC passes on the 87 of 435 windows that the deck ran (33,534 markers in 17 rules that stock blocks also break, not judged); LVS passes with the SRAMs as black boxes | same | met |
| Reset paths into SRAM pins and divider D inputs | none | none of 750 end pins reached | own `reset_paths`, r12-4 | met |
| Scan shift through every chain | 16 chains pass | 16 of 16 on the routed netlist | own scan shift, r12-4 | met |
| Divider edges and four-state reset | pass | 12 of 12 and 15 of 15 | own simulations, r12-4 | met |
| Unit testbenches | every one passes | 10 of 10 (`make unit-tests`, 74 s) | 214c00a, outside the sign-off run | met |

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

### Revision 1.1 (ECO, not signed off)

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
the release is known by its commit. At that commit `make handoff` writes the
hand-off set of doc/integration.rst from that database into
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

## Revision 1.1

Revision 1.1 lets software clear `BUSY_COUNT`, `FULL_COUNT` and
`ABORT_COUNT` between measurement intervals (interface, Registers), and
`ID` reads `0x41524E02`. It was built as a functional ECO on version 1.0's
finished database: the patch `eco/1_1/counter_clear.patch` on a copy of
the sources, `mk/revision_1_1.mk` to synthesize the copy and patch, place,
route and mend the database, and `signoff/arabis_rng_1_1.toml` with a
`[frozen]` table against version 1.0 and its own limits on the size of the
change (runs/eco_1_1.rst). These files stay in the tree for that record,
outside the build and CI. They run at commit ea2b5eb (`make signoff` there
builds version 1.0 and then the revision), since the sources now carry the
counter clear themselves.

Revision 1.1 is not signed off. Its last whole sign-off run, eco11-4
(commit 57046cb), passed every check but `goals`, with 1,664 nets rerouted
against the revision's target of 1,200. The mend stage of 8115690 and
2c09cd5 brought that to 1,175 nets in run eco11-6 (by hand, frozen, goals
and routing checks only), and no `make signoff` from a clean checkout has
built the revision with it. Its known limits are listed in
runs/eco_1_1.rst. Revision 1.2 supersedes it.

## Revision 1.2

Revision 1.2 mends five faults of revision 1.1, each with its review row,
its test and its figures in runs/revision_1_2.rst:

| Row | Fault | Mend | Shown by |
|---|---|---|---|
| R26 | a probe slot in the first group of a MAP that starts a search was stored | the search test uses that group's discards alone, so the slot is counted in `BUSY_COUNT` | extra run `map_start_search` |
| R27 | a probe without a repeat-0 result took the pass flag and timing left in its list entry | `rst_n` and the end of each search clear every entry | extra run `stale_entry` |
| R28 | an APB write met by a short `rst_n` pulse ended with `apb_pslverr` and was then carried out | after its reset the quarter side takes no request until the `pclk` side has seen that reset with its request down | extra run `apb_short_reset`, APB unit testbench |
| R29 | the assertion of `rst_n` reached the result macros' pins asynchronously | a root register blocks every macro enable on root edges without a divided edge | own check `reset_paths` |
| R30 | the dividers were stopped by an asynchronous signal at their D inputs | the generator sees `rst_n` through a plain `clk_root` flop | own check `reset_paths`, `divider_edges` |

Each test was seen failing on the RTL before the mend and passing after it.
The register map, the ports and `ID` (`0x41524E02`) are revision 1.1's, so
software cannot tell revision 1.2 from 1.1 by `ID`. The specification, the
interface and the integration notes state the mended behaviour.

Known limits of revision 1.2, beyond those of the release above that still
apply (typical-only SRAM views, the partial `rtl` proof, the plan's finer
tree targets, the Liberty models of `func` only, the ECO route's step
commands and the finish stage's two-corner summary):

- The arm synchronizer mend (8f97ef3) lets the reset gate of the divided
  synchronizers (`rst_n && !arm_reset && !arm_hold`) pass a short release
  after a pulse that meets no root edge, where `arm_reset` falls on the
  edge on which `arm_hold` rises. Sign-off times the gate as a reset path
  (removal +34.3 ps at FF from `arm_hold_reg` in r12-4), but a glitch of
  the gate itself is not a timing arc that it checks.
- The rule that a write ending with `apb_pslverr` changes nothing holds
  for `pclk` in the range of the interface's port table (period 9.5 to
  10.5 ns) and not below it. In a scratch stress of the APB unit (not in
  the repository) with two short `rst_n` pulses (0.1 to 21.3 ns wide, 1 to
  150 ns apart) around a `THRESHOLD` write, no refused write acted at 9.5,
  10 and 10.5 ns (20,000 trials each, about 14,300 to 14,800 refused), nor
  at 12 ns (11,545 refused); at 20 ns 2 of 1,798 refused writes acted and
  at 40 ns 6 of 1,993. At 14 ns the random trials found none in 12,181,
  but a grid of 1,600 pulse pairs around one known case found 126. Timing
  is signed off at a 10 ns `pclk`; the worst `pclk` setup slack of r12-4
  (`func`, SS) is +5.2 ns, on an APB input path.
- Revision 1.2 keeps version 1.0's outline and macro places, but 435 of
  its 471 signal pins lie elsewhere on their edges than in version 1.0
  (median 6.2 um, at most 64.7 um), because the pin script places them
  after a first placement of the revision's own cells. The chip must route
  to the revision's own abstract; the integration notes (Revision 1.2) give
  the changed spans. The comparison is against version 1.0 rebuilt through
  placement at 2990cc0 (THREADS=8), whose pins match the integration
  notes' Pins table.
- The three new runs and the five counter-clear runs are extra bench runs,
  because the bench of design.json holds its twelve runs, the most
  allowed. The sign-off command runs them on the RTL in its coverage and
  mutant checks, and not on the netlists.
- `ID` reads `0x41524E02` as in revision 1.1 (see above).

## What is closed and what is open

Closed: the specification, the interface, the integration notes and the
review table, which state the mended behaviour of revision 1.2; the RTL, the
reference model and the block testbench with its twelve runs and eight
extra runs, which pass on the RTL and the twelve runs on both netlists
under the sign-off command with coverage and mutants; the five mends of
R26 to R30, each with a test seen failing before it; the flow from RTL to a
routed, extracted database, an ECO stage and a GDS in 1 hour 44 minutes at
eight threads; `make views` and `make handoff`; revision 1.2, signed off
by run r12-4 with every own check passing; the ten unit testbenches
(`make unit-tests`). Version 1.0 is released as
commit 2990cc0. `.ci/run`, with an empty HOME on a fresh clone at 04e85cc
(THREADS=8, SIGNOFF_JOBS=8), printed `8 passed, 0 failed` in 9.9 minutes
(runs/ci_time.rst).

Open:

- Revision 1.2 has had no release run (`make signoff
  SIGNOFF_ARGS=--release`) and no `make handoff`.
- Revision 1.2's signal pins are not at version 1.0's positions (see the
  known limits of revision 1.2 above); a pin-compatible layout would need version 1.0's pin
  positions fixed in the pin script and a new layout run.
- Revision 1.1 is not signed off (see its section); revision 1.2
  supersedes it.
- The known limits of revision 1.2 listed above.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, layout pictures of version 1.0, revision 1.1 and revision 1.2 |
| `eco/1_1/` | revision 1.1's patch of the RTL, model and testbench, which applies at ea2b5eb |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-accurate reference model (SystemVerilog package) |
| `tb/` | block testbench and the SRAM behavioural models |
| `tests/unit/` | unit testbenches |
| `tests/sim/` | testbenches of the own simulations (divider edges, four-state reset, scan shift) |
| `tests/cases/` | bad inputs of the own checks: a divider patch, a result-table enable patch, a clock fixture netlist with its SDCs, a top whose `rec_valid` no reset reaches, two DEF files of the mend comparison |
| `tests/faults/` | the runner that builds the fixtures and expects exactly the bad inputs to fail (`make check-faults`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow on OpenROAD and Yosys, one script a stage, block files in `flow/arabis_rng/`; revision 1.1's ECO scripts (`eco_patch.py`, `eco_functional.tcl`, `eco_locked.tcl`, `eco_held_*`, `eco_mend*`, `eco_wire_type.tcl`), which only `mk/revision_1_1.mk` calls |
| `mk/` | make rules of the checks and the hand-off set; revision 1.1's rules, which the Makefile no longer includes |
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
    make signoff                        # the block to 10_final, its views, the sign-off run and the own checks
    make signoff SIGNOFF_ARGS=--record  # the same, and the run's figures written to runs/signoff.csv
    make signoff SIGNOFF_ARGS=--release # the same under the release bars, compared with runs/signoff.csv
    make reset-paths                    # no SRAM input or divider D input reached from rst_n or an asynchronously set flop
    make unit-tests                     # the ten unit testbenches in Icarus or Verilator

At commit ea2b5eb, `make signoff` builds version 1.0 and then revision 1.1,
and `make revision-1-1`, `signoff-1-1`, `handoff-1-1`, `image-1-1` and
`bench-1-1` build, sign off and hand off revision 1.1 alone.

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks with coverage and mutants
(which run the extra bench too), the flow through global placement,
`signoff run --early` on the placed database, the floorplan and scan target
check, the divider-edge and four-state reset simulations, `reset_paths`
and the unit testbenches.
The function checks and the three RTL checks need only the RTL,
so they run beside the flow, and the early run and the floorplan check run
together once the block is placed. Each step writes its own log in
`build/ci/logs/`, and the target prints each step's verdict and
`N passed, M failed` at the end.

Stages rebuild when the content of their inputs changes. `build/` may be a
link to a cache folder; a clean checkout rebuilds everything with `make`.
