# Arabis-RNG

Arabis-RNG is the upstream OFDMA probe and initial-ranging detector of a
DOCSIS 4.0 remote-PHY chip, one instance per RF port. It matches the FFT
output of up to seven OFDMA channels against the slot tables of the current
MAP, sends a detection record (timing, power, metric) for every slot, averages
repeated probe symbols, searches 24 delay hypotheses for the fine timing and
streams per-subcarrier zero-forcing pre-equalizer taps. It is one flat ASAP7
block, `arabis_rng`, clocked at 1,125 MHz, with twelve SRAM macros and two
modes, `func` and `shift`.

![Placement of run trial-3](doc/layout.png)

The picture is the placed database of run trial-3 (runs/README.rst):
ingress in blue on the west, the detector in the middle band between the two
rows of estimate banks, the rotator lanes and tap unit east of them, and
egress with the result tables on the east edge. Slot tables sit in the
north-west corner.

## Targets and measured results

Figures come from the run named in each row; runs/README.rst has the run
table and a record for each run. "not run" means the stage that measures it
has not been reached on this design yet.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Ingress throughput | 1.0 subcarrier per root cycle | 1.0 | signoff bench, workload run (2e93c1b) | met |
| Detection record latency | at most 40 root cycles | 36 | signoff bench, workload run (2e93c1b) | met |
| Block testbench | every run passes | 11 of 11 | signoff bench (bad19bd) | met |
| Coverage | 90% lines and branches | 97.4% lines, 96.9% branches | signoff coverage (2e93c1b) | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30, 16 of 20 | signoff mutants (bad19bd) | met |
| Cell count | nearest 50,000 with LANES 2 to 6 | 80,381 (LANES = 2) | trial-5 (f321976) | over the estimate, see R12 |
| Starting utilization | 53% | 53.0% (core 252.72 x 126.36 um) | trial-5 (f321976) | met |
| Setup, `clk_root`, SS | 0 ps | -359.5 ps after placement (TNS -106.3 ns) | trial-5 (f321976) | open |
| Setup within 5% after placement | -44 ps on `clk_root` | -359.5 ps | trial-5 (f321976) | open |
| Hold, SS and FF | 0 ps | not run | | open |
| Insertion delay | 350 ps root, 420 ps divided | 339 root, 387 half, 378 quarter (mean at SS, flow's tree report, tree not repaired) | trial-3 | open: own clock report not run on a final tree |
| Skew within domains and across crossings | 80 ps | not run | | open |
| SLVT share | at most 35% of cells | 14.3% after placement | trial-5 (f321976) | met so far |
| Static IR drop | 3% per rail | not run | | open |
| DRC and LVS | clean | not run | | open |
| Signal routing layers | M1 to M7 | set in the flow | | open until routed |

## What is closed and what is open

Closed: the specification, the interface, the review table, the RTL of every
unit, the reference model and the eleven-run block testbench, which passes on
the RTL under the sign-off command together with coverage. The clock
generator passes the divider-edge simulation at all four `qphase_in`
offsets, and no control output is unknown after reset in the four-state
simulation.

Open: timing closure (placed `clk_root` slack of -359.5 ps is far from the
5% goal), the
clock trees, routing, the power grid analysis, DRC and LVS, and therefore
sign-off. The design is **not signed off**. The misses are listed in
`signoff/pending`.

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
    make scan cts route finish          # the rest of the flow
    make bench                          # signoff's lock, design and bench checks
    make own-checks                     # the project's own checks on the built databases
    make signoff                        # the whole sign-off run and the own checks

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks with mutants, the flow
through global placement, `signoff run --early` on the placed database, the
floorplan and scan target check, and the divider-edge and four-state reset
simulations. It prints `N passed, M failed` at the end.

Stages rebuild when the content of their inputs changes. `build/` may be a
link to a cache folder; a clean checkout rebuilds everything with `make`.
