#!/usr/bin/env bash
# Usage: eco.sh LEVEL
# Runs the metal-only ECO of LEVEL in its own folder, LEVEL_eco beside the base's.
set -euo pipefail

export DESIGN=$1
export STAGE=eco_metal
export BASE_DIR=$BUILD_DIR/$DESIGN
export LEVEL_DIR=$BUILD_DIR/${DESIGN}_eco
export FLOW_THREADS=${FLOW_THREADS:-$NUM_CORES}
mkdir -p "$LEVEL_DIR/logs" "$LEVEL_DIR/reports"
log=$LEVEL_DIR/logs/$STAGE.log

export QT_QPA_PLATFORM=offscreen
start=$(date +%s)
openroad -no_init -exit -threads "$FLOW_THREADS" "$FLOW_DIR/scripts/$STAGE.tcl" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "$STAGE: $(( $(date +%s) - start )) s" | tee -a "$log"
exit "$status"
