#!/usr/bin/env bash
# Runs each check script on its good and its bad input and expects exactly the bad one to fail
set -u
cd "$(dirname "$0")/../.."

out=build/checks/faults
mkdir -p "$out"
passed=0
failed=0

# expect pass|fail LABEL COMMAND...
expect() {
  local wanted=$1 label=$2
  shift 2
  local log="$out/$(tr ' /' '__' <<< "$label").log"
  "$@" > "$log" 2>&1
  local status=$?
  local outcome=$([ $status -eq 0 ] && echo pass || echo fail)
  if [ "$outcome" = "$wanted" ]; then
    echo "PASS $label: ${outcome}ed as expected, $(tail -1 "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $label: ${outcome}ed, see $log"
    failed=$((failed + 1))
  fi
}

# Clock fixture databases
FIXTURE_DIR=$out/fixture openroad -no_init -no_splash -exit -threads 3 tests/faults/build_clock_fixture.tcl \
  > "$out/fixture_build.log" 2>&1 || { echo "FAIL fixture build, see $out/fixture_build.log"; exit 1; }
modes="func tests/cases/clock_fixture_func.sdc shift tests/cases/clock_fixture_shift.sdc"
report="openroad -no_init -no_splash -exit scripts/clock_report.tcl"
expect pass "clock_report fixture" env DATABASE=$out/fixture/fixture.odb CLOCK_MODES="$modes" $report
expect fail "clock_report late half sink" env DATABASE=$out/fixture/fixture_late_sink.odb CLOCK_MODES="$modes" $report
expect pass "slvt_share fixture" env DATABASE=$out/fixture/fixture.odb \
  openroad -no_init -no_splash -exit scripts/slvt_share.tcl
expect fail "slvt_share swapped to SLVT" env DATABASE=$out/fixture/fixture_slvt.odb \
  openroad -no_init -no_splash -exit scripts/slvt_share.tcl
expect pass "utilization fixture" env DATABASE=$out/fixture/fixture.odb \
  openroad -no_init -no_splash -exit scripts/utilization.tcl
expect fail "utilization without macro" env DATABASE=$out/fixture/fixture_no_macro.odb \
  openroad -no_init -no_splash -exit scripts/utilization.tcl

# Dividers that start without waiting for qphase_in
patch -s -o - rtl/clock_reset.sv tests/cases/divider_free_start.patch > "$out/clock_reset.sv" \
  || { echo "FAIL divider_free_start.patch does not apply"; failed=$((failed + 1)); }
expect pass "divider_edges" scripts/divider_edges.sh
expect fail "divider_edges free start" env CLOCK_RESET=$out/clock_reset.sv scripts/divider_edges.sh

# Result table enables gated by the asynchronous quarter reset
mkdir -p "$out/rtl"
patch -s -o - rtl/egress.sv tests/cases/async_result_enable.patch > "$out/rtl/egress.sv" \
  || { echo "FAIL async_result_enable.patch does not apply"; failed=$((failed + 1)); }
expect pass "reset_paths" scripts/reset_paths.sh
expect fail "reset_paths asynchronous result enable" env RTL_DIR=$out/rtl scripts/reset_paths.sh

# Averaging that wraps where it must saturate
mkdir -p "$out/unit_rtl"
patch -s -o - rtl/estimate_store.sv tests/cases/store_wrap.patch > "$out/unit_rtl/estimate_store.sv" \
  || { echo "FAIL store_wrap.patch does not apply"; failed=$((failed + 1)); }
expect pass "unit_tests estimate_store_tb" env UNIT_DIR=$out/unit scripts/unit_tests.sh estimate_store_tb
expect fail "unit_tests wrapping store" env UNIT_DIR=$out/unit RTL_DIR=$out/unit_rtl scripts/unit_tests.sh estimate_store_tb

# A record valid that no reset reaches
expect fail "reset_xcheck unreset valid" env RTL_DIR=tests/cases/unreset_valid scripts/reset_xcheck.sh

# Scan fixture
# Sixteen short chains of QN-only scan flops behind a scan clock mux and two clock branches,
# one four buffers deeper than the other, with one lockup latch. The bad chain file moves a cell from chain 4 to
# chain 5, so both lengths are wrong while the cell count still agrees.
netlist=$out/scan_fixture.v
{
  echo "// Written by tests/faults/run_faults.sh: scan fixture with the arabis_rng ports"
  sed -n '/^module arabis_rng/,/^);/p' rtl/arabis_rng.sv
  echo "  wire scan_mode_n, scan_root, leaf_early, leaf_late, lockup;"
  echo "  wire [3:0] late_stage;"
  echo "  INVx1_ASAP7_75t_R u_select_inv (.A(scan_mode), .Y(scan_mode_n));"
  echo "  AO22x2_ASAP7_75t_R u_mux (.A1(clk_root), .A2(scan_mode_n), .B1(scan_clk), .B2(scan_mode), .Y(scan_root));"
  echo "  BUFx2_ASAP7_75t_L u_early (.A(scan_root), .Y(leaf_early));"
  echo "  BUFx2_ASAP7_75t_SL u_late_0 (.A(scan_root), .Y(late_stage[0]));"
  for stage in 1 2 3; do
    echo "  BUFx2_ASAP7_75t_SL u_late_$stage (.A(late_stage[$((stage - 1))]), .Y(late_stage[$stage]));"
  done
  echo "  BUFx2_ASAP7_75t_SL u_late_4 (.A(late_stage[3]), .Y(leaf_late));"
  vts=(L SL R)
  leaves=(leaf_late leaf_early)
  for chain in $(seq 0 15); do
    length=$((2 + chain % 3))
    previous="scan_in[$chain]"
    for cell in $(seq 0 $((length - 1))); do
      echo "  wire chain_${chain}_${cell};"
      echo "  SDFHx1_ASAP7_75t_${vts[$(((chain + cell) % 3))]} chain_${chain}_${cell}_reg (.CLK(${leaves[$((cell % 2))]}), .D(1'b0), .SE(scan_en), .SI($previous), .QN(chain_${chain}_${cell}));"
      previous=chain_${chain}_${cell}
      if [ $chain -eq 0 ] && [ $cell -eq 0 ]; then
        echo "  DLLx1_ASAP7_75t_L chain_0_lockup (.CLK(leaf_late), .D($previous), .Q(lockup));"
        previous=lockup
      fi
    done
    echo "  assign scan_out[$chain] = $previous;"
  done
  echo "endmodule"
} > "$netlist"
for chain in $(seq 0 15); do
  length=$((2 + chain % 3))
  echo "$chain $length $(for cell in $(seq 0 $((length - 1))); do echo -n "chain_${chain}_${cell}_reg "; done)"
done > "$out/scan_chains.txt"
awk '$1 == 4 { $2 -= 1; moved = $NF; NF -= 1 } $1 == 5 { $2 += 1; $0 = $0 " " moved } { print }' \
  "$out/scan_chains.txt" > "$out/scan_chains_moved.txt"
expect pass "scan_shift fixture" env NETLIST=$netlist SCAN_CHAINS=$out/scan_chains.txt scripts/scan_shift.sh
expect fail "scan_shift moved cell" env NETLIST=$netlist SCAN_CHAINS=$out/scan_chains_moved.txt scripts/scan_shift.sh

# The mend stage's comparison of held nets: net a only changes its wiring
# type and statement order, net b moves
expect pass "eco_mend_nets same wiring" python3 flow/eco_mend_nets.py --same \
  tests/cases/mend_before.def tests/cases/mend_after.def tests/cases/mend_kept.txt
expect fail "eco_mend_nets moved net" python3 flow/eco_mend_nets.py --same \
  tests/cases/mend_before.def tests/cases/mend_after.def tests/cases/mend_moved.txt

echo "faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
