#!/bin/sh
# unit testbench of pme_top around a behavioural slice stand-in
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/rtl-top/unit}
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module pme_top_unit_tb -Mdir "$build" -o unit_tb \
  "$root/rtl/common/pme_pkg.sv" \
  "$root/tests/unit/top/slice_stub_pkg.sv" \
  "$root/rtl/common/pme_sync.sv" \
  "$root/rtl/common/pme_reset_sync.sv" \
  "$root/rtl/common/pme_flag_transfer.sv" \
  "$root/rtl/common/pme_clock_gate.sv" \
  "$root/tests/unit/models/ICGx1_ASAP7_75t_R.sv" \
  "$root"/rtl/top/*.sv \
  "$root/tests/unit/top/slice_stub_model.sv" \
  "$root/tests/unit/top/pme_top_unit_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
"$build/unit_tb" | tee "$build/run.log"
grep -qx "UNIT PASS" "$build/run.log"
