#!/bin/bash
# Builds and runs the top smoke test, with the lane RTL when LANE=real
# (plusargs: +workload or +workload=CASE, +fixed_lane_delay +seed=N +percent=N +corrupt)
set -eu
cd "$(dirname "$0")/../../.."
build=build/unit/top
lane=${LANE:-stand_in}
mkdir -p "$build"
if [ "$lane" = stand_in ]; then
  lane_files=tests/unit/top/stand_in/soe_lane.sv
else
  lane_files="rtl/lane/*.sv rtl/common/soe_sram_256x128.sv tb/models/fakeram_256x128.sv"
fi
verilator --cc --exe --build -j 4 -O2 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style --assert \
  --Mdir "$build/obj_$lane" --top-module soe_top -o top_smoke \
  rtl/common/soe_pkg.sv rtl/common/soe_sync.sv rtl/common/soe_reset_sync.sv rtl/common/soe_clock_gate.sv \
  tests/unit/top/stand_in/icg_model.sv $lane_files rtl/top/*.sv tests/unit/top/top_smoke.cpp \
  > "$build/build_$lane.log" 2>&1 || { tail -30 "$build/build_$lane.log"; exit 1; }
"$build/obj_$lane/top_smoke" +verilator+rand+reset+2 "$@"
