#!/bin/bash
# Usage: scripts/scan_shift.sh LEVEL
# Environment: BUILD_DIR (default build), TOP_DIR (default BUILD_DIR/upa_core; the metal revision's level
# folder, say), SCAN_EDIT (Tcl run on the level's database before the netlist is
# written), WORK_DIR (default BUILD_DIR/checks/scan_shift/LEVEL). Exit status 1 on any miss.
set -u -o pipefail

level=${1:?usage: scan_shift.sh LEVEL}
build=${BUILD_DIR:-build}
work=${WORK_DIR:-$build/checks/scan_shift/$level}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=""
for size in 512x32 256x32; do
  sram_libs="$sram_libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib"
done
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "FAIL scan_shift $level: $*"
  exit 1
}

for tool in openroad yosys verilator python3 timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
for file in $cell_lib $sram_libs; do
  [ -f $file ] || fail "missing $file"
done
rm -rf $work
mkdir -p $work

# NETLISTS
# The newest of the final and placed databases of each level; the top is simulated flat, with the
# partition's own netlist under each of its copies.
case $level in
  dsi_bus) levels=dsi_bus ;;
  upa_core) levels="upa_core dsi_bus" ;;
  *) fail "unknown level" ;;
esac
netlists=""
stages=""
for name in $levels; do
  dir=$build/$name
  [ $name = upa_core ] && dir=${TOP_DIR:-$build/upa_core}
  odb=$dir/6_final.odb
  [ -f $odb ] || odb=$dir/4_place.odb
  [ -f $odb ] || fail "missing $dir/6_final.odb and 4_place.odb"
  edit=""
  [ $name = $level ] && edit=${SCAN_EDIT:-}
  cat > $work/write_$name.tcl <<EOF
read_db $odb
if {"$edit" ne ""} {
  source $edit
}
write_verilog $work/$name.v
EOF
  timeout 600 openroad -no_init -exit -threads 1 $work/write_$name.tcl > $work/write_$name.log 2>&1 ||
    fail "openroad could not write the $name netlist (see $work/write_$name.log)"
  netlists="$netlists $work/$name.v"
  stages="$stages $odb"
done

# CELL MODELS
# Cells come from the kit's Liberty. Yosys leaves out the clock gates, whose function is a state table.
cat > $work/clock_gates.v <<'EOF'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
EOF
timeout 600 yosys -q -l $work/yosys.log -p "
  read_liberty -ignore_miss_func $cell_lib
  write_verilog -noattr $work/cells.v
  design -reset
  read_liberty -lib $sram_libs
  write_verilog -noattr -blackboxes $work/srams.v
  design -reset
  read_liberty -lib $cell_lib $sram_libs
  read_verilog $netlists
  hierarchy -check -top $level
  write_json $work/netlist.json" > /dev/null 2>&1 || fail "yosys could not read the netlists (see $work/yosys.log)"

# CHAINS
timeout 600 python3 $(dirname $0)/scan_chains.py $work/netlist.json $level $work/scan_bench.sv $work/chains.rpt \
  > $work/chains.log 2>&1 || fail "$(sed -n 's/^error //p' $work/chains.log | head -1 | grep . || echo 'chain trace crashed')"
chains=$(grep -c '^chain' $work/chains.rpt)
flops=$(awk '/^flops/ {print $2}' $work/chains.rpt)
[ "$chains" -gt 0 ] || fail "no chain found"

# SHIFT SIMULATION
timeout 1800 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_bench \
  -Mdir $work/obj $work/scan_bench.sv $netlists $work/cells.v $work/clock_gates.v $work/srams.v \
  > $work/verilator.log 2>&1 || fail "verilator could not build the bench (see $work/verilator.log)"
timeout 600 $work/obj/Vscan_bench > $work/shift.log 2>&1 || fail "shift simulation failed or timed out (see $work/shift.log)"

awk -v chains=$chains -v flops=$flops -v level=$level -v stages="$stages" '
  /^chain [0-9]+ clock [a-z_]+ length [0-9]+ delay [0-9]+ checked [0-9]+ mismatches [0-9]+$/ {
    seen++
    if ($NF != 0) {
      print "chain " $2 " (" $4 ", length " $6 "): " $NF " of " $10 " bits wrong at scan_out after " $8 " cycles"
      bad++
    }
    next
  }
  /^bench done$/ { done = 1; next }
  /^- / { next }
  { print "unparsed line: " $0; bad++ }
  END {
    if (!done || seen != chains) {
      print "FAIL scan_shift " level ": the bench reported " seen + 0 " of " chains " chains"
      exit 1
    }
    if (bad) {
      print "FAIL scan_shift " level ": " bad " of " chains " chains wrong"
      exit 1
    }
    print "PASS scan_shift " level ": " chains " chains, " flops " flops, each shifted out after exactly its length (" substr(stages, 2) ")"
  }' $work/shift.log
