#!/bin/bash
# DESC_LATENCY after the result port has stalled for a set number of cycles,
# on the stand-in lanes. Extra arguments go to every run.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/desc_latency
mkdir -p "$out"

verilator --binary --timing --assert -j 4 --top-module tb_desc_latency \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --Mdir "$out/obj" -o tb_desc_latency \
  "$root"/rtl/common/soe_pkg.sv "$root"/rtl/common/soe_sync.sv "$root"/rtl/common/soe_reset_sync.sv \
  "$root"/rtl/common/soe_clock_gate.sv "$root"/tests/unit/top/stand_in/icg_model.sv \
  "$root"/tests/unit/top/stand_in/soe_lane.sv "$root"/rtl/top/*.sv \
  "$root"/tests/unit/desc_latency/tb_desc_latency.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# The descriptor timestamps are 10 bits wide, so stalls on both sides of
# 1,024 cycles are run
status=0
for stall in 300 900 1100 1200; do
  "$out/obj/tb_desc_latency" +verilator+rand+reset+2 +stall=$stall "$@" > "$out/stall_$stall.log" 2>&1 || true
  grep -E "^(stall|PASS|FAIL)" "$out/stall_$stall.log" || echo "FAIL stall=$stall: no verdict, see $out/stall_$stall.log"
  grep -q "^PASS" "$out/stall_$stall.log" || status=1
done
exit $status
