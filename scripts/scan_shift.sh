#!/bin/bash
# usage: scripts/scan_shift.sh [NETLIST [SLICE_NETLIST]]
# one netlist is a slice (default: the routed slice), two are a top and the slice that it links
set -euo pipefail
trap 'echo "SCAN FAIL: the script stopped at line $LINENO"' ERR

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/pme_slice/results/asap7/pme_slice/eco/6_final.v}
slice=${2:-}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
if [ -n "$slice" ]; then
  design=pme_top
  work=${SCAN_SHIFT_WORK:-$root/build/pme_top/scan_shift}
  limit=${SCAN_SHIFT_LIMIT:-14400}
else
  design=pme_slice
  work=${SCAN_SHIFT_WORK:-$root/build/pme_slice/scan_shift}
  limit=${SCAN_SHIFT_LIMIT:-1200}
fi

for file in "$netlist" $slice; do
  if [ ! -s "$file" ]; then
    echo "SCAN FAIL: no netlist at $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work/cells"

# cell models
# the kit has RVT models only, so each file is copied under the LVT and SLVT names too. The kit's
# clock gates give way to the project's model. Flop and latch outputs get 10 ps, because in zero
# delay the clock tree's buffers would let a late leaf see a neighbour's new value.
for vt in R L SL; do
  for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
    awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' "$file" |
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
          -e 's/buf (Q, int_fwire_IQ);/buf #0.01 (Q, int_fwire_IQ);/' \
          -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
      > "$work/cells/$(basename "$file" .v)_$vt.v"
  done
done
models="$root/tests/unit/models/fakeram_256x128.sv $root/tests/unit/models/ICGx1_ASAP7_75t_R.sv"

# chains and bench
python3 "$root/scripts/scan_chains.py" "$netlist" $design "$work" ${slice:+"$slice" pme_slice} ||
  { echo "SCAN FAIL: chains"; exit 1; }

# physical cells
# a final netlist is written without them, so finding none is no error
{ cat "$netlist" $slice | grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w+' || true; } | sort -u |
  awk '{ print "module " $1 "; endmodule" }' > "$work/cells/physical.v"

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/scan_shift_tb.sv" "$work/netlist.v" $models "$work"/cells/*.v \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "SCAN FAIL: compile"; exit 1; }
status=0
timeout "$limit" vvp -n "$work/scan_shift.vvp" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if [ "$status" -eq 124 ]; then
  echo "SCAN FAIL: no result within $limit s"
  exit 1
fi
grep -q "^SCAN PASS" "$work/run.log" && ! grep -q "SCAN FAIL" "$work/run.log"
