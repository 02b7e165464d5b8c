#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export LEVEL=tag_bank
export THREADS=${THREADS:-8}
export BUILD_DIR=$root/build/$LEVEL/ci
export SYNTH_ODB=$root/build/$LEVEL/orfs/results/asap7/$LEVEL/base/1_synth.odb
export SETTINGS_OVERRIDE=$root/flow/$LEVEL/ci.tcl
# Each stage stops on its own faults: a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply pin.
mkdir -p "$BUILD_DIR/logs"

start=$(date +%s)
make -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$LEVEL/config.mk" NUM_CORES="$THREADS" synth \
  > "$BUILD_DIR/logs/1_synth.log" 2>&1 || { tail -20 "$BUILD_DIR/logs/1_synth.log"; exit 1; }
echo "synth $(( $(date +%s) - start )) s"

for stage in floorplan pdn place; do
  start=$(date +%s)
  openroad -no_splash -exit -threads "$THREADS" -log "$BUILD_DIR/logs/$stage.log" \
    "$root/flow/scripts/$stage.tcl" > /dev/null 2>&1 || { grep -v STA-1212 "$BUILD_DIR/logs/$stage.log" | tail -20; exit 1; }
  echo "$stage $(( $(date +%s) - start )) s"
  grep -h "^$stage:" "$BUILD_DIR/logs/$stage.log" || true
done
