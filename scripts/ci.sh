#!/usr/bin/env bash
# CI steps in three concurrent lanes; each step counts as a pass or a fail
set -u
cd "$(dirname "$0")/.."

logs=build/ci/logs
placed=${BUILD_DIR:-build/arabis_rng}/4_place.odb
rm -rf "$logs"
mkdir -p "$logs"
start=$(date +%s)

# step NAME COMMAND...
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "=== $name started at $((begin - start)) s"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  local end=$(date +%s)
  echo "$status $((end - begin))" > "$logs/$name.status"
  echo "=== $name ended at $((end - start)) s, exit $status"
  return $status
}

# A step whose input failed is not run and counts as a fail.
not_run() {
  echo "not run: $1 was not built" > "$logs/$2.log"
  echo "1 0" > "$logs/$2.status"
}

# Flow lane
# The early run and the floorplan check both read the placed database. Each
# make gets it with -o, so that neither hashes the stage stamps again while
# the other does, which could rewrite a stamp and start a stage anew.
flow_lane() {
  if step place make place; then
    step early make -o "$placed" early &
    step floorplan make -o "$placed" check-floorplan &
    wait
  else
    not_run "$placed" early
    not_run "$placed" floorplan
  fi
}

# Function lane, RTL only
# It runs beside synthesis, floorplan and power grid, which use about one core,
# so it takes one job fewer than the early run, which runs alone.
jobs=${SIGNOFF_JOBS:-8}
function_lane() {
  step function make mutants SIGNOFF_JOBS=$((jobs > 1 ? jobs - 1 : 1))
}

# Simulation lane, RTL and kit cell models only
simulation_lane() {
  step divider_edges make divider-edges
  step reset_xcheck make reset-xcheck
  step reset_paths make reset-paths
  step unit_tests make unit-tests
}

flow_lane &
function_lane &
simulation_lane &
wait

# Results in the order of the steps
passed=0
failed=0
failures=""
for name in function place early floorplan divider_edges reset_xcheck reset_paths unit_tests; do
  read -r status seconds < "$logs/$name.status" 2>/dev/null || { status=1; seconds=0; }
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: PASS, $seconds s"
    grep -E '^(SIGNOFF |FLOORPLAN CHECK|[a-z_ ]+: [0-9]+ passed|Design area|cells LVT)' "$logs/$name.log" | tail -n 2 | sed 's/^/    /'
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL, $seconds s, last lines of $logs/$name.log:"
    tail -n 40 "$logs/$name.log" 2>/dev/null | sed 's/^/    /'
  fi
done

echo "total $(($(date +%s) - start)) s, logs in $logs"
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
