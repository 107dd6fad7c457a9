#!/bin/sh
# Lane unit test: a column of three lanes between a column head register and a
# collector register. Every job list runs, and extra arguments go to each run.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/lane
here=$root/tests/unit/lane
mkdir -p "$out"

files="$root/rtl/common/soe_pkg.sv $here/tb_lane_pkg.sv"
files="$files $root/tb/models/fakeram_256x128.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv $here/tb_lane.sv"

verilator --binary --timing --assert -j 4 --top-module tb_lane \
  -y "$root/rtl/lane" -y "$root/rtl/common" \
  -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-WIDTHCONCAT \
  --x-assign unique --x-initial unique \
  --Mdir "$out/obj" -o tb_lane $files > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
cd "$root"
status=0
for list in lane_unit_jobs lane_unit_random lane_unit_worst lane_unit_cut; do
  "$out/obj/tb_lane" +verilator+rand+reset+2 +verilator+seed+7 +cases=tests/cases/$list.txt "$@" | tee "$out/$list.log"
  grep -q "^PASS" "$out/$list.log" || status=1
done
exit $status
