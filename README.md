# Arabis-RNG

Arabis-RNG is the upstream OFDMA probe and initial-ranging detector of a
DOCSIS 4.0 remote-PHY chip, one instance per RF port. It matches the FFT
output of up to seven OFDMA channels against the slot tables of the current
MAP, sends a detection record (timing, power, metric) for every slot, averages
repeated probe symbols, searches 24 delay hypotheses for the fine timing and
streams per-subcarrier zero-forcing pre-equalizer taps. It is one flat ASAP7
block, `arabis_rng`, clocked at 1,125 MHz, with twelve SRAM macros and two
modes, `func` and `shift`.

![Routed block, run trial-9](doc/layout.png)

The picture is the routed database of run trial-9 (runs/README.rst): ingress
on the west, the detector in the middle band between the two rows of estimate
banks, the rotator lanes and tap unit east of them, and egress with the result
tables on the east edge. The die is 280.80 x 140.40 um (39,424 um2) with a core
of 276.48 x 138.24 um (38,221 um2), sized for a starting utilization of 53%.

RTL freeze: the RTL was frozen at commit 382e040. One change followed, at
commit e619dd1, for design review R24: the root-domain registers start from
the generator's registered start, so that only the generator flops sample
`qphase_in`. Any later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded in the design review.

## Targets and measured results

Figures come from the run named in each row. Run trial-9 is the flow at
commit f8ed0b8 (RTL, synthesis through routing and finishing), judged by
`signoff run signoff/arabis_rng.toml -D stage=8_finish --record` (the routed
database without an ECO round, see below) and by the project's own checks on
the same database. runs/README.rst has the run table and a record for each
run.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Ingress throughput | 1.0 subcarrier per root cycle | 1.0 | signoff bench, workload run, trial-9 sign-off run (f8ed0b8) | met |
| Detection record latency | at most 40 root cycles | 36 | same | met |
| Block testbench | every run passes | 11 of 11 (16 of 16 items) | same | met |
| Coverage | 90% lines and branches | 97.4% lines, 96.9% branches | same | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30, 16 of 20 | same | met |
| Gate-level simulation | bench passes on the synthesized and routed netlists | passes (22 of 22) | same | met |
| Equivalence, routed against synthesized netlist | proved | passes (with `scan_en` = 0) | same | met |
| Equivalence with the RTL (`rtl` check) | proved | 1,460 of 11,007 registers and 14 SRAM inputs not shown equal (register names, see below) | same | open |
| Cell count | nearest 50,000 with LANES 2 to 6 | 107,808 at synthesis, 109,130 logic cells routed (LANES = 2) | trial-9 (f8ed0b8) | over the estimate, see R12 and R22 |
| Starting utilization | 53% +/- 2 | 53.1% at the floorplan, 52.8% at global placement | own utilization check, trial-9 | met |
| Setup within 5% after placement | -44 ps on `clk_root` | every clock met | trial-9 (f8ed0b8) | met |
| Setup, every clock, SS, TT and FF | 0 ps | met in `func` and `shift` (+11.3 ps in `func` at SS) | trial-9 sign-off run | met |
| Hold, SS, TT and FF | 0 ps | `func` met at every corner; `shift`: 2 endpoints at SS (worst -3.85 ps, a `scan_in` port) and 1 at FF (-0.02 ps) | trial-9 sign-off run | open |
| Slew and capacitance | Liberty limits | 5 scan input pins over 0.32 ns at SS (worst 0.711 ns); no capacitance miss | trial-9 sign-off run | open |
| Insertion delay at SS | 350 ps root, 420 ps divided | 345.2 root, 409.6 half (421.5 in `shift`), 346.7 quarter (latest sink) | own clock report, trial-9 | open (half in `shift`) |
| Skew within each tree | 80 ps | 47.9 root, 80.0 half, 30.6 quarter at SS | own clock report, trial-9 | open (half) |
| Skew across crossings | 80 ps | 25.7 to 41.4 ps in `func` and 41.3 to 56.9 ps in `shift` at SS; 20.8 to 39.3 ps at FF | own clock report, trial-9 | met |
| Port skew at port registers | 5% of the period (44 ps) | met; the three clock generator flops that sample `qphase_in` sit 266 ps early on their own tap by design and are listed as offset registers with that reason (R24) | trial-9, rerun of the clocks check alone with the entry | met |
| Clock slew at TT | 60 ps | met | trial-9 sign-off run | met |
| SLVT share | at most 35% of cells | 17.2% of standard cells | own SLVT check, trial-9 | met |
| Static IR drop | 3% per rail | 1.20% (8.4 mV) | trial-9 sign-off run | met (estimate: SRAM power from the specification) |
| Power | reported | 53.5 mW on the workload run | trial-9 sign-off run | reported (estimate) |
| Routing | no open, short or DRC fault, M2 to M7 | 0 violations after detailed routing, no overflow, 503,614 um of wire | trial-9 | met |
| DRC and LVS | clean | DRC passes on the 87 of 435 windows that the deck ran (34,107 markers in 17 rules that stock blocks also break, not judged); LVS passes with the SRAMs as black boxes | trial-9 sign-off run | met |
| Scan shift through every chain | 16 chains pass | 16 of 16 on the routed netlist | own scan shift, trial-9 | met |
| Divider edges and four-state reset | pass | 12 of 12 and 15 of 15 | own simulations on the RTL of e619dd1 | met |

## What is closed and what is open

Closed: the specification, the interface, the review table, the RTL of
every unit (frozen, see above), the reference model and the eleven-run block
testbench, which passes on the RTL and on both netlists under the sign-off
command with coverage and mutants. The flow runs from RTL to a routed,
extracted database and a GDS, and `make views` writes the hand-off views (GDS,
LEF, netlist, SPEF, one SDC a mode, one Liberty model a corner). In run
trial-9, `func` meets setup and hold at SS, TT and FF, `shift` meets setup,
routing is clean, and LVS, DRC on the deck's windows, IR drop, power,
crossings, equivalence with the synthesized netlist and gate-level
simulation pass. The three synchronous clock trees arrive within 16 ps of
each other in the mean at SS, and crossing skew passes in both modes.

Open: the design is **not signed off**. The sign-off run on trial-9 ended in
SIGNOFF FAIL, with 24 checks passed. The one failed check, record, failed
only on its pending row, since the run itself wrote runs/signoff.csv; that
row is removed. Clocks was open on the port skew of the clock generator
flops; with those flops listed as offset registers, a rerun of that check
alone (`--only clocks`) passed every item, and its row is removed too. The
checks still open are slack, electrical and rtl, and every miss stands in
`signoff/pending` with its figure:

- Shift hold at 3 endpoints (worst -3.85 ps) and 5 scan input pins over the
  slew limit. The ECO stage (`make eco final`) was run on trial-9 and stopped:
  its rounds took parasitics that left the trees at 227 ps where sign-off reads
  about 350 ps, and any edit makes the detailed router route the whole block
  again (about an hour). The rounds now extract as sign-off does: on the
  trial-9 database they read func hold at FF as +3.9 ps and setup as
  +190.1 ps, as the sign-off run does, and shift hold at SS as +0.7 ps
  against its -3.85 ps, so they repair hold to a 5 ps margin. The scan
  inputs' case values no longer hide them from electrical repair. The
  corrected rounds were started again on trial-9 as this landed. They
  added hold buffers at 2 endpoints in func at FF and 2 in shift at SS, and
  8 buffers on the 3 nets with slew misses, and the whole block was routed
  again to 0 violations and finished (10_final). The sign-off run has not
  judged that database. Read with the rounds' own extraction, it has setup
  +28.1 ps at SS, func hold +6.5 ps at FF and shift hold +1.7 ps at SS, but
  15 slew or capacitance misses at SS where the routed database had 5, since
  routing the block again moved its wires. So the ECO has not converged,
  and the hand-off stays the routed database of trial-9. The hand-off views were written from
  the routed database (`make views VIEW_STAGE=8_finish`).
- The half tree's skew is 80.0 ps at SS, its limit, and its latest sink is
  421.5 ps in `shift` (limit 420), both at the estimate banks' clock pins
  (R23).
- The rtl check: synthesis renumbered the words of widened register arrays
  and left 1,056 flops without an RTL name. Synthesis now names each flop after
  its RTL register (merged after trial-9, so the next run carries it); on a
  synthesized netlist that leaves 96 registers, the outputs of the rotator
  lanes' sine and cosine tables, which synthesis retimes into 64 unnamed flops.
- `make signoff` has not run end to end from a clean checkout. The stages ran
  one by one on this machine, and CI covers the flow through placement (6
  passed, 0 failed on a clean clone of dfdb126).
- Two mutants survive: `est_match` stuck at 1 in the gearbox, which no port
  can show because the detector restarts at each slot's first estimate, and
  a stage of the scan clock delay, which only scan mode uses and which the
  functional bench cannot see.

The SRAM timing and power views are typical only, so every figure on an SRAM
path, power and IR drop is an estimate.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-accurate reference model (SystemVerilog package) |
| `tb/` | block testbench and the SRAM behavioural models |
| `tests/unit/` | unit testbenches |
| `tests/sim/`, `tests/faults/` | own simulations and the bad inputs that make each own check fail |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow on OpenROAD and Yosys, one script a stage, block files in `flow/arabis_rng/` |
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
    make scan cts route finish          # scan, the trees, repair on global routes, routing, extraction and GDS (8_finish)
    make eco final                      # ECO rounds on the routed database, then 10_final
    make views                          # GDS, LEF, netlist, SPEF, SDC of each mode, Liberty of each corner
    make bench                          # signoff's lock, design and bench checks
    make own-checks                     # the project's own checks on the built databases
    make signoff                        # everything to 10_final, the views, the whole sign-off run and the own checks

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks with coverage and mutants, the flow
through global placement, `signoff run --early` on the placed database, the
floorplan and scan target check, and the divider-edge and four-state reset
simulations. It prints `N passed, M failed` at the end.

Stages rebuild when the content of their inputs changes. `build/` may be a
link to a cache folder; a clean checkout rebuilds everything with `make`.
