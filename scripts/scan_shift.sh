#!/usr/bin/env bash
# Scan shift through every chain of the arabis_rng netlist, in Icarus
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/arabis_rng}
netlist=${NETLIST:-$build/10_final.v}
chains=${SCAN_CHAINS:-$build/scan_chains.txt}
out=${CHECK_DIR:-build/checks}/scan_shift
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "scan_shift: 0 passed, 1 failed"
  exit 1
}

[ -d "$cells" ] || fail "no kit cell models under '$cells' (FLOW_HOME)"
[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -s "$chains" ] || fail "chain file $chains is missing"

# Chain file
# One line per chain: its index, its length and the scan cells from scan_in to scan_out.
# Lockup latches are not listed, because they add no shift cycle.
awk -v chain_count=16 '
  /^[[:space:]]*(#|$)/ { next }
  {
    if ($1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/) { print "line " NR " does not start with an index and a length"; bad = 1; next }
    if ($1 >= chain_count || ($1 in seen)) { print "line " NR " has chain index " $1 " twice or out of range"; bad = 1 }
    if (NF - 2 != $2) { print "chain " $1 " gives length " $2 " but lists " NF - 2 " cells"; bad = 1 }
    seen[$1] = 1
    cells += $2
    print $1, $2 > lengths
  }
  END {
    if (length(seen) != chain_count) { print length(seen) " chains, " chain_count " expected"; bad = 1 }
    print cells > total
    exit bad
  }' lengths="$out/lengths.txt" total="$out/listed.txt" "$chains" > "$out/chains.log" \
  || fail "chain file $chains: $(head -1 "$out/chains.log")"

# Every scan flop of the netlist must be on a chain.
scan_flops=$(grep -cE '^[[:space:]]*SDF[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)[[:space:]]' "$netlist")
listed=$(cat "$out/listed.txt")
[ "$scan_flops" -eq "$listed" ] || fail "the netlist has $scan_flops scan flops, the chains list $listed"
echo "INFO $scan_flops scan flops in 16 chains"

# Cell models
# The kit has Verilog for RVT only, so the LVT and SLVT models are renamed copies that leave the
# shared primitives out. Flop and latch outputs get 10 ps, because with zero delays a flop behind
# more clock buffers samples its neighbour's new value and the shift skips a cell.
models="$out/cells.v"
: > "$models"
for vt in R L SL; do
  for file in AO INVBUF OA SIMPLE; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells"/asap7sc7p5t_${file}_RVT_TT_*.v >> "$models"
  done
  sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
    -e 's/^([[:space:]]*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
    "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v \
    | if [ "$vt" = R ]; then cat; else awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }'; fi \
    >> "$models"
done
grep -ohE '^[[:space:]]*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL)[[:space:]]' "$netlist" \
  | sort -u | while read -r master; do echo "module $master; endmodule"; done >> "$models"

iverilog -g2012 -o "$out/sim" -s scan_shift_tb tests/sim/scan_shift_tb.sv "$netlist" \
  tb/macros/*.sv "$models" > "$out/compile.log" 2>&1 \
  || fail "compile: $(grep -m1 -v -e ifnone -e 'Timing checks' "$out/compile.log"), see $out/compile.log"
timeout 3600 vvp -n "$out/sim" +lengths="$out/lengths.txt" > "$out/sim.log" 2>&1

grep -E '^(PASS|FAIL|INFO) ' "$out/sim.log"
summary=$(grep -E '^scan_shift: [0-9]+ passed, [0-9]+ failed' "$out/sim.log")
[ -n "$summary" ] || fail "simulation ended without its summary, see $out/sim.log"
echo "$summary"
[[ $summary =~ ^scan_shift:\ 16\ passed,\ 0\ failed ]]
