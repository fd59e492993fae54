#!/usr/bin/env bash
# Divider edges of clock_reset in a four-state Icarus simulation with the kit's cell models
set -u
cd "$(dirname "$0")/.."

out=${CHECK_DIR:-build/checks}/divider_edges
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
clock_reset=${CLOCK_RESET:-rtl/clock_reset.sv}
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "divider_edges: 0 passed, 1 failed"
  exit 1
}

[ -d "$cells" ] || fail "no kit cell models under '$cells' (FLOW_HOME)"
iverilog -g2012 -o "$out/sim" -s divider_edges_tb tests/sim/divider_edges_tb.sv \
  "$clock_reset" rtl/clock_mux.sv rtl/clock_delay.sv rtl/reset_sync.sv \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  > "$out/compile.log" 2>&1 || fail "compile: $(grep -m1 -v ifnone "$out/compile.log"), see $out/compile.log"
timeout 600 vvp -n "$out/sim" > "$out/sim.log" 2>&1

grep -E '^(PASS|FAIL|INFO) ' "$out/sim.log"
summary=$(grep -E '^divider_edges: [0-9]+ passed, [0-9]+ failed' "$out/sim.log")
[ -n "$summary" ] || fail "simulation ended without its summary, see $out/sim.log"
echo "$summary"
[[ $summary =~ ^divider_edges:\ [1-9][0-9]*\ passed,\ 0\ failed ]]
