#!/usr/bin/env bash
# Usage: run.sh LEVEL STAGE
set -euo pipefail

export DESIGN=$1
export STAGE=$2
stage=$2
export LEVEL_DIR=$BUILD_DIR/$DESIGN
mkdir -p "$LEVEL_DIR/logs" "$LEVEL_DIR/reports"
log=$LEVEL_DIR/logs/$stage${VIEW_STAGE:+_$VIEW_STAGE}${VIEW_CORNER:+_$VIEW_CORNER}.log

export QT_QPA_PLATFORM=offscreen
start=$(date +%s)
openroad -no_init -exit -threads "$FLOW_THREADS" "$FLOW_DIR/scripts/$stage.tcl" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "$stage: $(( $(date +%s) - start )) s" | tee -a "$log"
exit "$status"
