#!/bin/bash
# Builds and runs the bitmap and run unit testbench, then shows that a
# corrupted expectation is caught.
set -e -o pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/bitmap_unit/sim
mkdir -p "$build"

rtl="$root/rtl/common/soe_pkg.sv
     $root/rtl/lane/soe_array_expand.sv
     $root/rtl/lane/soe_run_expand.sv
     $root/rtl/lane/soe_popcount.sv
     $root/rtl/lane/soe_prefix_adder.sv
     $root/rtl/lane/soe_sum_tree.sv
     $root/rtl/lane/soe_bitmap_runlength.sv
     $root/rtl/lane/soe_bitmap_expand.sv
     $root/rtl/lane/soe_word_source.sv
     $root/rtl/lane/soe_bitmap_unit.sv"

verilator --binary --timing -j 4 -Wno-fatal -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
  --top-module tb_bitmap_unit -Mdir "$build" -o tb_bitmap_unit \
  $rtl "$root/tests/unit/bitmap_unit/tb_bitmap_unit.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

cases=${1:-$root/tests/cases/bitmap_unit/cases.txt}
status=0
"$build/tb_bitmap_unit" +cases="$cases" | tee "$build/run.log" || status=1

# The first case, with one expected bit and one word of the stream's
# written words flipped, must fail on both
if "$build/tb_bitmap_unit" +cases="$cases" +corrupt=1 > "$build/corrupt.log" 2>&1; then
  echo "corrupted expectation was not caught"
  exit 1
fi
grep -m 3 -E "ERROR|FAIL" "$build/corrupt.log"
if ! grep -q "against the stream's rules" "$build/corrupt.log"; then
  echo "corrupted written words were not caught"
  exit 1
fi
echo "corrupted expectation caught as intended"
exit $status
