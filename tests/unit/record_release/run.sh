#!/bin/bash
# Completion records after results held back by res_ready, on the stand-in
# lanes. Extra arguments go to every run.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/record_release
mkdir -p "$out"

verilator --binary --timing --assert -j 4 --top-module tb_record_release \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --Mdir "$out/obj" -o tb_record_release \
  "$root"/rtl/common/soe_pkg.sv "$root"/rtl/common/soe_sync.sv "$root"/rtl/common/soe_reset_sync.sv \
  "$root"/rtl/common/soe_clock_gate.sv "$root"/tests/unit/top/stand_in/icg_model.sv \
  "$root"/tests/unit/top/stand_in/soe_lane.sv "$root"/rtl/top/*.sv \
  "$root"/tests/unit/record_release/tb_record_release.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# A failed assertion stops the simulation, so a run without a verdict fails
# and its error lines are shown
extra=("$@")
status=0

run() {
  local name=$1
  shift
  "$out/obj/tb_record_release" +verilator+rand+reset+2 "$@" "${extra[@]}" > "$out/$name.log" 2>&1 || true
  grep -E "^(PASS|FAIL)" "$out/$name.log" || {
    echo "FAIL $name: no verdict, see $out/$name.log"
    grep -m 5 -E "%Error|Assertion" "$out/$name.log" || true
  }
  grep -q "^PASS" "$out/$name.log" || status=1
}

run first_1 +first=1
run first_2 +first=2
run first_3 +first=3
run andnot +andnot
run rounds_9 +rounds=9

# Nine rounds of four results pass 32 results, so the collector's 5-bit
# sequence counts wrap during the run
run rounds_9_first_3 +rounds=9 +first=3 +andnot

exit $status
