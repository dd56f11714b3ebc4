#!/bin/bash
# Usage: scripts/x_check.sh
# Environment: BUILD_DIR (default build), RTL_DIR (default rtl; the metal revision's patched copy, say),
# EXPECTED_ID (the ID register's value in Verilog form, default the base's 32'h44534D31),
# X_PATCH (patch applied to a run-time copy of the RTL), WORK_DIR (default BUILD_DIR/checks/x_check).
# Exit status 1 on any miss.
set -u -o pipefail

build=${BUILD_DIR:-build}
work=${WORK_DIR:-$build/checks/x_check}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "FAIL x_check: $*"
  exit 1
}

for tool in yosys iverilog vvp patch timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in 512x32 256x32; do
  libs="$libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib"
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
for file in $libs $models; do
  [ -f $file ] || fail "missing $file"
done
rm -rf $work
mkdir -p $work
rtl_dir=${RTL_DIR:-rtl}
expected_id=${EXPECTED_ID:-"32'h44534D31"}
[ -d $rtl_dir ] || fail "missing $rtl_dir"
cp -r $rtl_dir $work/rtl
if [ -n "${X_PATCH:-}" ]; then
  patch -s -d $work -p1 < $X_PATCH || fail "patch $X_PATCH does not apply"
fi

# RTL AS PLAIN VERILOG
# Icarus takes neither a variable index into a two-dimensional packed array nor a concurrent assertion,
# so the RTL goes through Yosys's SystemVerilog front end first. It folds constants and turns if and case
# into multiplexers, which pass an unknown select on as X, and optimizes nothing else. Every register keeps
# its own reset, and the assertions become immediate ones.
timeout 600 yosys -q -l $work/yosys.log -p "
  read_liberty -lib $libs
  read_slang --top upa_core $work/rtl/*.sv
  hierarchy -check -top upa_core
  simplemap t:\$bwmux
  write_verilog -noattr $work/upa_core.v" > /dev/null 2>&1 || fail "yosys could not elaborate the RTL (see $work/yosys.log)"

cat > $work/clock_gate_model.v <<'EOF'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# FOUR-STATE SIMULATION
timeout 600 iverilog -g2012 -DFUNCTIONAL -DEXPECTED_ID=$expected_id -s x_check_bench -o $work/x_check.vvp $(dirname $0)/x_check_bench.v \
  $work/upa_core.v $work/clock_gate_model.v $models > $work/iverilog.log 2>&1 ||
  fail "iverilog could not build the bench (see $work/iverilog.log)"
timeout 900 vvp -n $work/x_check.vvp > $work/simulation.log 2>&1 || fail "simulation failed or timed out (see $work/simulation.log)"

awk '
  /^read [0-9a-fA-FxXzZ]{8}$/ { next }
  /^X on / { print; next }
  /^checked [0-9]+ signals over [0-9]+ cycles after reset, [0-9]+ SPI words, ID read back [01], response read back [01], X on [0-9]+$/ {
    signals = $2; cycles = $5; words = $9; id = $15 + 0; response = $19 + 0; xs = $NF; done = 1; next
  }
  /x_check_bench.v:[0-9]+: \$finish called/ { next }
  /^ERROR: .*:[0-9]+: *$/ { if (++assertions <= 3) print "assertion failed at " $2; next }
  /^ +Time: [0-9]+ +Scope: / { next }
  { if (++bad <= 3) print "unparsed line: " $0 }
  END {
    if (!done) {
      print "FAIL x_check: the bench did not finish"
      exit 1
    }
    if (xs || bad || assertions || !id || !response) {
      print "FAIL x_check: X on " xs " of " signals " control outputs, " assertions + 0 " assertion failures, " \
        bad + 0 " unparsed lines, ID " (id ? "" : "not ") "read back over SPI, bus 0 response " \
        (response ? "" : "not ") "read back"
      exit 1
    }
    print "PASS x_check: " signals " control outputs never X over " cycles " cycles after reset (300 idle, then " words \
      " SPI words, with samples on every bus and a response frame on bus 0)"
  }' $work/simulation.log
