#!/usr/bin/env bash
# Combinational paths from rst_n or an asynchronously set flop to SRAM pins and divider D inputs
set -u
cd "$(dirname "$0")/.."

out=${CHECK_DIR:-build/checks}/reset_paths
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "reset_paths: 0 passed, 1 failed"
  exit 1
}

# Sources
# The file list of design.json, each file taken from RTL_DIR where it has one.
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no readable file list"
sources=""
taken=0
for file in $files; do
  if [ -f "$rtl_dir/$(basename "$file")" ]; then
    sources+=" $rtl_dir/$(basename "$file")"
    taken=$((taken + 1))
  else
    sources+=" $file"
  fi
done
[ "$taken" -gt 0 ] || fail "no source of design.json found in '$rtl_dir'"

# Clock cells and SRAM wrappers stay black boxes, so their ports are the ends
# of a path. The kit's Liberty and the SRAM models only let them elaborate.
lib_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
[ -d "$lib_dir" ] || fail "no kit Liberty under '$lib_dir' (FLOW_HOME)"
libs=""
for lib in AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz SEQ_RVT_TT_nldm_220123.lib; do
  libs+="read_liberty -lib $lib_dir/asap7sc7p5t_$lib; "
done
sources+=" $(ls tb/macros/*.sv | tr '\n' ' ')"
blackboxes="clock_mux clock_gate clock_delay sram_256x64 sram_256x32 sram_64x28"
slang_args="--top arabis_rng -D SYNTHESIS --ignore-assertions"
for module in $blackboxes; do slang_args+=" --blackboxed-module $module"; done
yosys -p "$libs read_slang $slang_args $sources; hierarchy -top arabis_rng; proc; flatten; opt_clean; write_json $out/design.json" \
  > "$out/yosys.log" 2>&1 || fail "yosys: $(grep -m1 -i error "$out/yosys.log"), see $out/yosys.log"

python3 scripts/reset_paths.py "$out/design.json"
