#!/bin/sh
# Type converter unit test: the cases, and the cases after an over-counted job,
# must all pass, and the bad case must fail.
# Extra arguments go to every run.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/type_convert
cases=$root/tests/cases/type_convert
mkdir -p "$out"

verilator --binary --timing --assert -j 4 --top-module tb_type_convert \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --x-assign unique --x-initial unique \
  --Mdir "$out/obj" -o tb_type_convert \
  "$root/rtl/common/soe_pkg.sv" "$root"/rtl/lane/soe_convert_*.sv "$root/rtl/lane/soe_prefix_adder.sv" "$root/rtl/lane/soe_sum_tree.sv" "$root/rtl/lane/soe_type_convert.sv" \
  "$root/tests/unit/type_convert/tb_type_convert.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/tb_type_convert" +cases="$cases/cases.txt" +verilator+rand+reset+2 "$@" > "$out/run.log"
grep -E "^(ok|FAIL|SKIP)" "$out/run.log" | grep -E "FAIL|SKIP|clustered|2048|full_range" || true
grep -E "passed, [0-9]+ failed$" "$out/run.log"
grep -qE "^[0-9]+ passed, 0 failed$" "$out/run.log"
if grep -q "^SKIP" "$out/run.log"; then
  echo "skipped cases"
  exit 1
fi

# The same after a job that asked for more than its bitmap holds
"$out/obj/tb_type_convert" +cases="$cases/over_count.txt" +verilator+rand+reset+2 "$@" > "$out/over_count.log"
grep -E "passed, [0-9]+ failed$" "$out/over_count.log"
if ! grep -qE "^[0-9]+ passed, 0 failed$" "$out/over_count.log" || grep -q "^SKIP" "$out/over_count.log"; then
  grep -E "^(FAIL|SKIP)" "$out/over_count.log"
  exit 1
fi

"$out/obj/tb_type_convert" +cases="$cases/bad.txt" +verilator+rand+reset+2 "$@" > "$out/bad.log"
if grep -qE "^0 passed, 1 failed$" "$out/bad.log"; then
  echo "bad case failed as it must:"
  grep "^FAIL" "$out/bad.log"
else
  echo "bad case was not caught"
  exit 1
fi
