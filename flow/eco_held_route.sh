#!/bin/bash
# ECO route with every kept wire held: the steps of flow/eco_held_route.tcl
# usage: eco_held_route.sh INPUT OUTPUT, with BUILD_DIR, DESIGN, OPENROAD
# and PYTHON set, and HELD_ROUTE_REACH (um, or 'all' by default) for the
# cells that the scratch route keeps (flow/eco_held_def.py). A scratch route that ends with violations (code 3) leaves
# the nets in them open in a database of its run, NAME_held_RUN, which the
# next run routes; there are five runs at most, as the Tcl script's
# held_route_runs.
set -euo pipefail
input=$1
name=$2
objects=$BUILD_DIR/objects
logs=$BUILD_DIR/logs
mkdir -p "$objects" "$logs"

step() {
  HELD_STEP=$1 ECO_ROUTE_IN=$current ECO_OUT=$name ECO_ROUTE_RUN=$run \
    $OPENROAD flow/eco_held_route.tcl 2>&1 | tee "$logs/${name}_held_$1_$run.log"
  return "${PIPESTATUS[0]}"
}

current=$input
for run in 1 2 3 4 5; do
  step export
  if [ ! -s "$objects/${name}_open.txt" ]; then
    # Nothing was edited: the input goes on unchanged.
    step import
    exit 0
  fi
  $PYTHON flow/eco_held_def.py "$objects/${name}_widths.txt" "$objects/${name}_windows.txt" \
    "$objects/${name}_blocks.txt" "$objects/${name}_held_in.def" \
    "$objects/${name}_open.txt" "$objects/${name}_held.def" "${HELD_ROUTE_REACH:-all}" 2>&1 | tee "$logs/${name}_held_def_$run.log"
  rc=0
  step scratch || rc=$?
  if [ $rc -ne 0 ] && [ $rc -ne 3 ]; then exit $rc; fi
  step import
  rm -f "$objects/${name}_held_in.def" "$objects/${name}_held.def"
  if [ $rc -eq 0 ]; then exit 0; fi
  current=${name}_held_$run
done
echo "ECO: held route did not end in five runs"
exit 1
