#!/bin/bash
# Four-state reset check
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "four_state: FAIL: $*"
  exit 1
}

# Find the tools and the ICG cell model
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_model="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_model" ] || fail "missing $cell_model"

# Take the RTL in the order of the design description, and the project's macro models. A case
# folder given as the argument supplies a bad engine top in place of the real one, to show
# that the check fails.
design=designs/spmv_engine.json
[ -f "$design" ] || fail "missing $design"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") ||
  fail "cannot read the file list of $design"
engine_top=rtl/engine/spmv_engine.sv
if [ $# -ge 1 ]; then
  engine_top="$1/spmv_engine.v"
  echo "four_state: engine top replaced by $engine_top"
  rtl=$(echo $rtl | tr ' ' '\n' | grep -v '^rtl/engine/spmv_engine.sv$' | tr '\n' ' ')
  rtl="$rtl $engine_top"
fi
for file in $rtl; do
  [ -f "$file" ] || fail "missing $file"
done
models=$(find sim -name '*.sv' | sort)
[ -n "$models" ] || fail "no macro models under sim/"
bench=tests/four_state/spmv_engine_x_tb.v
[ -f "$bench" ] || fail "missing $bench"
files="$rtl $models $bench"

# Compile
work=build/four_state
mkdir -p "$work"
echo "four_state: compiling $(echo $files | wc -w) files with Icarus Verilog"
if ! iverilog -g2012 -s spmv_engine_x_tb -o "$work/engine.vvp" $files "$cell_model" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | head -20
  fail "compile error, see $work/compile.log"
fi

# Simulate
echo "four_state: simulating reset and 400 clk cycles after it"
vvp -n "$work/engine.vvp" > "$work/sim.log" 2>&1
status=$?
grep "^four_state:\|^FOUR_STATE" "$work/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/sim.log"
last=$(grep -v "finish called" "$work/sim.log" | tail -1)
case "$last" in
  "FOUR_STATE PASS"*) echo "four_state: PASS" ;;
  *) fail "last line is '$last'" ;;
esac
