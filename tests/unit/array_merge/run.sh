#!/bin/bash
# Build and run the array merge unit testbench: run.sh [WINDOW] [simulator arguments]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
window=${1:-16}
shift || true
build=$root/build/unit/array_merge/sim_w$window
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM \
  -GWINDOW=$window --top-module tb_array_merge -Mdir "$build" -o tb_array_merge \
  "$root/rtl/common/soe_pkg.sv" \
  "$root"/rtl/lane/soe_merge_*.sv "$root/rtl/lane/soe_array_merge.sv" \
  "$root/tests/unit/array_merge/tb_array_merge.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
"$build/tb_array_merge" +cases="$root/tests/cases/array_merge/cases.txt" "$@"
