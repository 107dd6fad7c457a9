#!/bin/bash
# Passed run lists with overlapping runs, on one lane of the lane RTL. Extra
# arguments go to the run.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/run_overlap
mkdir -p "$out"

verilator --binary --timing --assert -j 4 --top-module tb_run_overlap \
  -y "$root/rtl/lane" -y "$root/rtl/common" \
  -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-WIDTHCONCAT \
  --x-assign unique --x-initial unique \
  --Mdir "$out/obj" -o tb_run_overlap \
  "$root/rtl/common/soe_pkg.sv" "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/unit/run_overlap/tb_run_overlap.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/tb_run_overlap" +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$out/run.log" 2>&1 || true
grep -E "^(PASS|FAIL)|cardinality" "$out/run.log" || echo "FAIL run overlap: no verdict, see $out/run.log"
grep -q "^PASS" "$out/run.log"
