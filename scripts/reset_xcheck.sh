#!/usr/bin/env bash
# Four-state outputs of arabis_rng after reset, in Icarus
set -u
cd "$(dirname "$0")/.."

out=${CHECK_DIR:-build/checks}/reset_xcheck
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "reset_xcheck: 0 passed, 1 failed"
  exit 1
}

[ -d "$cells" ] || fail "no kit cell models under '$cells' (FLOW_HOME)"

# Sources
# The file list of design.json is used when it exists. The SRAM models come from tb/macros.
if [ -f design.json ] && [ "$rtl_dir" = rtl ]; then
  files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json has no readable file list"
  echo "INFO sources from design.json"
else
  files=$(ls "$rtl_dir"/*_pkg.sv 2>/dev/null; ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$')
  echo "INFO sources from $rtl_dir/*.sv, packages first"
fi
for model in tb/macros/*.sv; do
  grep -qxF "$model" <<< "$files" || files+=$'\n'"$model"
done

iverilog -g2012 -o "$out/sim" -s reset_xcheck_tb tests/sim/reset_xcheck_tb.sv $files \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/compile.log" 2>&1 \
  || fail "compile: $(grep -m1 -v ifnone "$out/compile.log"), see $out/compile.log"
timeout 1200 vvp -n "$out/sim" > "$out/sim.log" 2>&1

grep -E '^(PASS|FAIL|INFO) ' "$out/sim.log"
summary=$(grep -E '^reset_xcheck: [0-9]+ passed, [0-9]+ failed' "$out/sim.log")
[ -n "$summary" ] || fail "simulation ended without its summary, see $out/sim.log"
echo "$summary"
[[ $summary =~ ^reset_xcheck:\ [1-9][0-9]*\ passed,\ 0\ failed ]]
