# Arabis-RNG

Arabis-RNG is the upstream OFDMA probe and initial-ranging detector of a
DOCSIS 4.0 remote-PHY chip, one instance per RF port. It matches the FFT
output of up to seven OFDMA channels against the slot tables of the current
MAP, sends a detection record (timing, power, metric) for every slot, averages
repeated probe symbols, searches 24 delay hypotheses for the fine timing and
streams per-subcarrier zero-forcing pre-equalizer taps. It is one flat ASAP7
block, `arabis_rng`, clocked at 1,125 MHz, with twelve SRAM macros and two
modes, `func` and `shift`.

![Routed block, run trial-8](doc/layout.png)

The picture is the routed database of run trial-8 (runs/README.rst): ingress
on the west, the detector in the middle band between the two rows of estimate
banks, the rotator lanes and tap unit east of them, and egress with the result
tables on the east edge. The die is 274.86 x 137.43 um (37,774 um2) with a core
of 270.54 x 135.27 um (36,596 um2).

RTL freeze: the RTL is frozen at commit 382e040, the commit that trial-8 was
built from. A later RTL change needs a reason from a report, a review finding
or a failing test, and is recorded in the design review.

## Targets and measured results

Figures come from the run named in each row. Run trial-8 is the flow at
commit 382e040 (RTL and flow through routing); its database was finished at
commit 254401d and judged by `signoff run` with `-D stage=8_finish`
(the routed database before the ECO round, see below). runs/README.rst has
the run table and a record for each run.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Ingress throughput | 1.0 subcarrier per root cycle | 1.0 | signoff bench, workload run, trial-8 sign-off run (382e040) | met |
| Detection record latency | at most 40 root cycles | 36 | same | met |
| Block testbench | every run passes | 11 of 11 (16 of 16 items) | same | met |
| Coverage | 90% lines and branches | 97.4% lines, 96.9% branches | CI run on a clean clone (b1702ff) | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30, 16 of 20 | CI run on a clean clone (b1702ff) | met |
| Gate-level simulation | bench passes on the synthesized and routed netlists | passes | trial-8 sign-off run | met |
| Equivalence, routed against synthesized netlist | proved | passes (with `scan_en` = 0) | trial-8 sign-off run | met |
| Cell count | nearest 50,000 with LANES 2 to 6 | 107,732 at synthesis, 110,086 logic cells routed (LANES = 2) | trial-8 (382e040) | over the estimate, see R12 and R22 |
| Starting utilization | 53% | 53.1% at the floorplan, 55.4% at global placement with scan flops and port buffers | trial-8 | open (own check, +/- 2) |
| Setup within 5% after placement | -44 ps on `clk_root` | +35.9 ps, every clock met | trial-8 (382e040) | met |
| Setup, every clock, SS, TT and FF | 0 ps | met in `func` and `shift` (+28.5 ps in `func` at SS) | trial-8 sign-off run | met |
| Hold, SS, TT and FF | 0 ps | `func`: one endpoint at FF, -1.9 ps; `shift`: 45 to 60 endpoints, worst -84.8 ps at SS, and output hold on `apb_prdata`, worst -18.5 ps | trial-8 sign-off run | open |
| Slew and capacitance | Liberty limits | 61 pins over 0.32 ns at SS (scan_out tails, worst 0.968 ns), 2 over capacitance | trial-8 sign-off run | open |
| Insertion delay at SS | 350 ps root, 420 ps divided | 339.4 root, 496.5 half, 462.5 quarter (latest sink) | own clock report, trial-8 | open (divided) |
| Skew within each tree | 80 ps | 30.0 root, 51.4 half, 38.6 quarter at SS | own clock report, trial-8 | met |
| Skew across crossings | 80 ps | 128.2 to 140.2 ps at SS; 59.7 to 64.9 ps at FF | own clock report, trial-8 | open (R23) |
| Port skew at port registers | 44 ps | 266 ps at `qphase_in` (clock generator on its early tap) | trial-8 sign-off run | open (R24) |
| SLVT share | at most 35% of cells | 17.3% of logic cells, 16.6% with fill | own SLVT check, trial-8 | met |
| Static IR drop | 3% per rail | 2.57% (18.0 mV) | trial-8 sign-off run | met (estimate: SRAM power from the specification) |
| Power | reported | 53.3 mW on the workload run (30.5 mW of it the SRAMs, from the specification's figures; leakage 1.8 mW) | trial-8 sign-off run | reported (estimate) |
| Routing | no open, short or DRC fault, M2 to M7 | 0 violations after detailed routing, no overflow | trial-8 | met |
| DRC and LVS | clean | DRC passes on the 79 of 392 windows that the deck ran (32,121 markers in 18 rules that stock blocks also break, not judged); LVS passes with the SRAMs as black boxes | trial-8 sign-off run | met |
| Scan shift through every chain | 16 chains pass | 16 of 16 on the routed netlist | own scan shift, trial-8 | met |
| Divider edges and four-state reset | pass | 12 of 12 and 15 of 15 | own simulations on the RTL of 382e040 | met |

## What is closed and what is open

Closed: the specification, the interface, the review table, the RTL of
every unit (frozen, see above), the reference model and the eleven-run block
testbench, which passes on the RTL and on both netlists under the sign-off
command with coverage and mutants. The placement goal is met (+35.9 ps on
`clk_root` after placement, run trial-8). The flow runs from RTL to a routed,
extracted database and a GDS, and `make views` writes the hand-off views (GDS,
LEF, netlist, SPEF, one SDC a mode, one Liberty model a corner). Setup is met
at every corner in both modes, routing is clean, and LVS, IR drop, crossings,
equivalence and gate-level simulation pass.

Open: the design is **not signed off**. The sign-off run on trial-8
(`signoff run signoff/arabis_rng.toml -D stage=8_finish`, with the
configuration of 254401d less its crossing and allow entries) ended in
SIGNOFF FAIL. Every check it marked failed failed only
on a pending row that no longer had a miss under it; those rows are removed.
Structure and crossings were open in that run for want of `[[allow]]` and
`[[crossing]]` entries, which were added and pass in a rerun of those two
checks. The checks still open are slack, clocks, electrical, rtl and record.
Every miss stands in `signoff/pending` with its figure:

- Hold in `shift` (worst -84.8 ps) and one `func` hold endpoint at FF
  (-1.9 ps), slew on the scan_out tails and two capacitance pins. The ECO
  stage that repairs these (`make eco final`) stopped first in the
  incremental global router, which it now tolerates, and was then killed for
  memory while a sign-off run shared the machine, so the figures are those of
  the routed database before the ECO (`-D stage=8_finish`), and the hand-off
  views were written from it (`make views VIEW_STAGE=8_finish`). `make
  signoff` has not yet run end to end from a clean checkout. The stages ran
  one by one on this machine, and CI (6 passed, 0 failed on a clean clone of
  b1702ff) covers the flow through placement.
- The divided clock trees arrive about 115 ps after the root tree at SS, so
  divided insertion (up to 496.5 ps) and crossing skew (up to 140.2 ps) miss
  their targets (R23), and the plan's 20 ps offset is not met.
- Port skew at `qphase_in`, whose generator sits on its own early tap (R24).
- Starting utilization 55.4% at global placement (53% +/- 2).
- The rtl check does not match 1,056 netlist registers whose names synthesis
  lost, so 1,707 registers are not shown equal to the RTL; equivalence with
  the synthesized netlist and the gate-level bench pass.
- runs/signoff.csv is not recorded yet.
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
    make scan cts route finish          # scan, the trees, routing, extraction and GDS (8_finish)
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
