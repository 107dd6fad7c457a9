#!/bin/bash
# Completion records behind a low cmp_ready, for queries of 1, 1 and N
# containers, on the stand-in lanes. Extra arguments go to every run.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/record_hold
mkdir -p "$out"

verilator --binary --timing --assert -j 4 --top-module tb_record_hold \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --Mdir "$out/obj" -o tb_record_hold \
  "$root"/rtl/common/soe_pkg.sv "$root"/rtl/common/soe_sync.sv "$root"/rtl/common/soe_reset_sync.sv \
  "$root"/rtl/common/soe_clock_gate.sv "$root"/tests/unit/top/stand_in/icg_model.sv \
  "$root"/tests/unit/top/stand_in/soe_lane.sv "$root"/rtl/top/*.sv \
  "$root"/tests/unit/record_hold/tb_record_hold.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# Records were lost for N of 16 to 31, so that range runs at both ends and in
# the middle, with a size on either side of it
status=0
for last in 13 16 20 30 31 32; do
  "$out/obj/tb_record_hold" +verilator+rand+reset+2 +last=$last "$@" > "$out/last_$last.log" 2>&1 || true
  grep -E "^(PASS|FAIL)" "$out/last_$last.log" || echo "FAIL last=$last: no verdict, see $out/last_$last.log"
  grep -q "^PASS" "$out/last_$last.log" || status=1
done
exit $status
