#!/usr/bin/env bash
# Usage: synth.sh LEVEL
set -euo pipefail

design=$1
level_dir=$(realpath -m "$BUILD_DIR/$design")
orfs_dir=$level_dir/orfs
mkdir -p "$level_dir/logs"

start=$(date +%s)
make -C "$FLOW_HOME" \
  DESIGN_CONFIG="$(realpath "$FLOW_DIR/designs/$design/config.mk")" \
  PROJECT_DIR="$(pwd)" \
  WORK_HOME="$orfs_dir" \
  PLATFORM_DIR="$PLATFORM_DIR" \
  NUM_CORES="$FLOW_THREADS" \
  "$orfs_dir/results/ihp-sg13g2/$design/base/1_2_yosys.v" 2>&1 | tee "$level_dir/logs/synth.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  exit "$status"
fi

# A black-boxed partition keeps its parameter values on the instance, which no netlist reader takes.
perl -ne 'if (/^(\s*)(\w+) #\($/) { $cell = "$1$2"; next }
  if (defined $cell) { if (/^\s*\) (\S+) \($/) { print "$cell $1 (\n"; undef $cell } next }
  print' \
  "$orfs_dir/results/ihp-sg13g2/$design/base/1_2_yosys.v" > "$level_dir/1_synth.v"
echo "synth: $(( $(date +%s) - start )) s" | tee -a "$level_dir/logs/synth.log"
