#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/slice}
mkdir -p "$build"

rtl="$root/rtl/common/pme_pkg.sv $root/rtl/common/pme_sram.sv $root/rtl/common/pme_clock_gate.sv $root/rtl/slice/pme_slice*.sv"
models="$root/tests/unit/models/fakeram_256x128.sv $root/tests/unit/models/ICGx1_ASAP7_75t_R.sv"

# the RTL is linted on its own, pme_pkg carries constants of the top that the slice does not use
verilator --lint-only -Wall -Wno-UNUSEDPARAM --timing --top-module pme_slice $rtl $models

verilator --binary --timing --assert -Wno-lint -Wno-style \
  --x-assign 0 --x-initial 0 -j 4 \
  --top-module pme_slice_tb --Mdir "$build" -o pme_slice_tb \
  $rtl $models "$root/tests/unit/slice/pme_slice_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/pme_slice_tb" | tee "$build/run.log"
grep -q "^PASS pme_slice unit bench" "$build/run.log"
