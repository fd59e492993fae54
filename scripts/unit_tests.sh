#!/usr/bin/env bash
# Unit testbenches of tests/unit in Icarus or Verilator
set -euo pipefail
cd "$(dirname "$0")/.."

out=${UNIT_DIR:-build/unit}
rtl_dir=${RTL_DIR:-rtl}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
jobs=4
compile_seconds=600
run_seconds=300
mkdir -p "$out"

# Testbenches
# Each runs once plain and once more for every variant after its simulator.
# A variant starting with + is a plusarg, one starting with -G a Verilator
# parameter. Icarus takes no unpacked structs, so those benches go to Verilator.
benches=(
  "apb_regs_tb icarus"
  "arabis_rng_smoke_tb icarus"
  "clock_reset_tb icarus"
  "detector_tb verilator"
  # +divider_flop makes clk_quarter from a root flop, as the clock generator does
  "egress_tb icarus +divider_flop"
  # +divider_flop makes clk_half from a root flop, as the clock generator does
  "estimate_store_tb icarus +divider_flop"
  "ingress_tb verilator"
  "model_selftest_tb verilator"
  # The top builds its bank with two lanes and the bench defaults to four
  "rotator_bank_tb verilator -GLANES=2"
  "tap_unit_tb verilator"
)

# Testbenches named on the command line only
if [ $# -gt 0 ]; then
  chosen=()
  for bench in "${benches[@]}"; do
    for name in "$@"; do
      [ "${bench%% *}" = "$name" ] && chosen+=("$bench")
    done
  done
  [ ${#chosen[@]} -eq $# ] || { echo "unit_tests: unknown testbench among: $*"; exit 2; }
  benches=("${chosen[@]}")
fi

# Sources
# Modules are found by name, in RTL_DIR first when it is set, so a fault case
# only needs the files that it changes.
library=(-y "$rtl_dir" -y rtl -y tb/macros)
packages=()
for package in rtl/*_pkg.sv; do
  if [ -f "$rtl_dir/$(basename "$package")" ]; then
    packages+=("$rtl_dir/$(basename "$package")")
  else
    packages+=("$package")
  fi
done
cell_models=("$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
             "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")

# build NAME SIMULATOR DIR SOURCES... -- PARAMETERS...
build() {
  local name=$1 simulator=$2 dir=$3
  shift 3
  local sources=() parameters=()
  while [ "$1" != -- ]; do
    sources+=("$1")
    shift
  done
  shift
  parameters=("$@")

  if [ "$simulator" = icarus ]; then
    timeout $compile_seconds iverilog -g2012 -o "$dir/sim" -s "$name" "${library[@]}" -Y .sv "${sources[@]}"
  else
    # Verilator builds with make, so the caller's jobserver is dropped to keep to our own job count.
    timeout $compile_seconds env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
      verilator --binary --timing -Wno-fatal --threads 1 -j $jobs --top-module "$name" \
      "${library[@]}" +libext+.sv "${parameters[@]}" "${sources[@]}" --Mdir "$dir/obj" -o ../sim
  fi
}

# run_one NAME SIMULATOR VARIANT, sets result
run_one() {
  local name=$1 simulator=$2 variant=$3
  local dir=$out/$name${variant:+_${variant//[^A-Za-z0-9_]/}}
  local bench=tests/unit/$name.sv
  local plusargs=() parameters=() sources=("${packages[@]}")
  case $variant in
    +*) plusargs=("$variant") ;;
    -G*) parameters=("$variant") ;;
  esac
  grep -q arabis_model_pkg "$bench" && sources+=(model/arabis_model_pkg.sv)
  sources+=("$bench" "${cell_models[@]}")
  rm -rf "$dir"
  mkdir -p "$dir"

  # Tools and models
  if [ "$simulator" = icarus ] && ! { command -v iverilog && command -v vvp; } > /dev/null; then
    result="no Icarus (iverilog, vvp) on PATH"
    return 1
  fi
  if [ "$simulator" = verilator ] && ! command -v verilator > /dev/null; then
    result="no Verilator on PATH"
    return 1
  fi
  if [ ! -d "$cells" ]; then
    result="no kit cell models under '$cells' (FLOW_HOME)"
    return 1
  fi

  # Compile
  local status=0
  build "$name" "$simulator" "$dir" "${sources[@]}" -- "${parameters[@]}" > "$dir/compile.log" 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    result="compile time-out after $compile_seconds s, see $dir/compile.log"
    return 1
  elif [ $status -ne 0 ] || [ ! -x "$dir/sim" ]; then
    result="compile: $(grep -m1 -iE 'error' "$dir/compile.log" || tail -1 "$dir/compile.log"), see $dir/compile.log"
    return 1
  fi

  # Run
  status=0
  if [ "$simulator" = icarus ]; then
    timeout $run_seconds vvp -n "$dir/sim" "${plusargs[@]}" > "$dir/run.log" 2>&1 || status=$?
  else
    (cd "$dir" && timeout $run_seconds ./sim "${plusargs[@]}") > "$dir/run.log" 2>&1 || status=$?
  fi
  if [ $status -eq 124 ]; then
    result="time-out after $run_seconds s, see $dir/run.log"
    return 1
  fi

  # Verdict
  # The last line with a pass count or the model's verdict decides, and any
  # other line that names a failure or an error fails the run as well.
  local verdict
  verdict=$(grep -E '^([0-9]+ passed, [0-9]+ failed|MODEL SELFTEST (PASS|FAIL.*))$' "$dir/run.log" | tail -1 || true)
  if [ -z "$verdict" ]; then
    result="exit $status without a verdict line, see $dir/run.log"
    return 1
  fi
  local complaint
  complaint=$(grep -v -xF "$verdict" "$dir/run.log" | grep -m1 -iE 'fail|error' || true)
  if [ $status -ne 0 ]; then
    result="exit $status after '$verdict', see $dir/run.log"
    return 1
  elif [ -n "$complaint" ]; then
    result="$complaint, see $dir/run.log"
    return 1
  elif [[ ! $verdict =~ ^([1-9][0-9]*\ passed,\ 0\ failed|MODEL\ SELFTEST\ PASS)$ ]]; then
    result="$verdict, see $dir/run.log"
    return 1
  fi
  result=$verdict
}

passed=0
failed=0
for entry in "${benches[@]}"; do
  read -r name simulator variants <<< "$entry"
  start=$SECONDS
  reason=""
  outcome=PASS
  for variant in "" $variants; do
    result=""
    if ! run_one "$name" "$simulator" "$variant"; then
      outcome=FAIL
    fi
    reason+="${reason:+; }${variant:+$variant: }$result"
  done
  printf '%-20s %s  %s (%s, %d s)\n' "$name" $outcome "$reason" "$simulator" $((SECONDS - start))
  if [ $outcome = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "unit tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
