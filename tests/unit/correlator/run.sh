#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/correlator}
mkdir -p "$build"

rtl=(
  "$root/rtl/common/pme_pkg.sv"
  "$root/rtl/common/pme_clock_gate.sv"
  "$root/rtl/slice/pme_slice_sine_table.sv"
  "$root/rtl/slice/pme_slice_lag.sv"
  "$root/rtl/slice/pme_slice_power.sv"
  "$root/rtl/slice/pme_slice_correlator.sv"
)
model="$root/tests/unit/models/ICGx1_ASAP7_75t_R.sv"

# generated table up to date
python3 "$root/scripts/gen_sine_table.py" --output "$build/pme_slice_sine_table.sv"
diff -u "$root/rtl/slice/pme_slice_sine_table.sv" "$build/pme_slice_sine_table.sv"

# lint
verilator --lint-only -Wall "$here/lint.vlt" "${rtl[@]}" "$model" --top-module pme_slice_correlator

# build and run
verilator --binary --timing --assert -j 4 \
  --Mdir "$build/obj" -o correlator_tb \
  "$here/lint.vlt" "${rtl[@]}" "$model" "$here/correlator_tb.sv" \
  --top-module correlator_tb > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/correlator_tb" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
