#!/bin/bash
# RAM enable check
# Usage: scripts/check_ram_enables.sh OUT_FOLDER [DEFINE]
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "check_ram_enables: FAIL, $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: check_ram_enables.sh OUT_FOLDER [DEFINE]"
out=$1
define=${2:-}
cases="workload reload"

# Find the tools, the kit's clock gate model and the design's files
command -v verilator > /dev/null || fail "verilator not found"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || fail "missing input: $cells"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/spmv_engine.json) ||
  fail "cannot read the file list of designs/spmv_engine.json"
for file in $rtl sim/fakeram_256x128.sv sim/fakeram7_256x32.sv tb/stream_source.sv tb/y_sink.sv tb/apb_master.sv \
  tests/ram_enable/ram_enable_tb.sv; do
  [ -f "$file" ] || fail "missing input: $file"
done

# Build the bench
mkdir -p "$out"
echo "check_ram_enables: building the bench in $out${define:+ with $define}"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style ${define:+-D$define} \
  --top-module ram_enable_tb -Mdir "$out/obj" $rtl sim/fakeram_256x128.sv sim/fakeram7_256x32.sv \
  tb/stream_source.sv tb/y_sink.sv tb/apb_master.sv tests/ram_enable/ram_enable_tb.sv -v "$cells" \
  > "$out/build.log" 2>&1 || fail "verilator failed, see $out/build.log"

# Run each case between two idle windows
failed=0
for name in $cases; do
  echo "check_ram_enables: case $name between idle windows"
  timeout 600 "$out/obj/Vram_enable_tb" +case=$name > "$out/$name.log" 2>&1
  status=$?
  grep "^\[\|FIGURE\|RAM_ENABLE" "$out/$name.log" | sed 's/^/  /'
  if [ $status -ne 0 ] || [ "$(grep -c '^RAM_ENABLE PASS$' "$out/$name.log")" -ne 1 ] ||
    grep -q "RAM_ENABLE FAIL\|RAM_ENABLE MISS" "$out/$name.log"; then
    echo "check_ram_enables: case $name failed (exit $status), see $out/$name.log"
    failed=1
  fi
done
[ $failed -eq 0 ] || fail "RAM enables outside their accesses, see the misses above"
echo "check_ram_enables: PASS, no RAM enabled in an idle cycle and every x bank enable has its cause"
