#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_list=""
netlist=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_list=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: scripts/fourstate.sh [--rtl FILE_LIST | --netlist FILE_LIST] [--out DIR]"; exit 2 ;;
  esac
done

fail() {
  echo "fourstate: $1"
  echo "FOURSTATE FAIL"
  exit 1
}

command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog is not on PATH"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is version ${version:-unknown}"

# sources
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no file list $netlist"
  design=$(grep -v '^\s*#' "$netlist" | grep -v '^\s*$')
  out=${out:-build/fourstate/netlist}
elif [ -n "$rtl_list" ]; then
  [ -f "$rtl_list" ] || fail "no file list $rtl_list"
  design=$(grep -v '^\s*#' "$rtl_list" | grep -v '^\s*$')
  out=${out:-build/fourstate/rtl}
else
  design=$(python3 -c 'import json; print("\n".join(json.load(open("designs/pme_top.json"))["files"]))') ||
    fail "cannot read designs/pme_top.json"
  out=${out:-build/fourstate/rtl}
fi
[ -n "$design" ] || fail "empty file list"
for file in $design; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out/source" "$out/cells" "$out/fourstate.vvp" "$out/run.log"
mkdir -p "$out/source"
models="tests/unit/models/fakeram_256x128.sv tests/unit/models/ICGx1_ASAP7_75t_R.sv"
bench=tests/fourstate/pme_top_fourstate_tb.sv
echo "+timescale+1ns/1ps" > "$out/files.f"

if [ -z "$netlist" ]; then
  # every file is compiled from a copy in which an unpacked array parameter becomes a variable and
  # a nested default pattern becomes loops, because icarus 13 takes neither
  clear="for (int level = 0; level <= LEVELS; level++) for (int row = 0; row < ROWS; row++) tree[level][row] = '0;"
  for file in $design; do
    copy="$out/source/$(basename "$file")"
    sed -e "s/^\(\s*\)localparam \(int \w\+ \[[^]]*\] = '{\)/\1\2/" \
        -e "s/^\(\s*\)tree = '{default: '{default: '0}};/\1$clear/" \
        "$file" > "$copy"
    changed=$(diff "$file" "$copy" | grep -c '^>')
    [ "$changed" -eq 0 ] || echo "fourstate: $file compiled from a copy with $changed lines rewritten for Icarus"
    echo "$copy" >> "$out/files.f"
  done
  defines=""
else
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  ls "$kit"/asap7sc7p5t_*_RVT_TT_*.v > /dev/null 2>&1 || fail "no cell models in $kit"
  mkdir -p "$out/cells"

  # cell models
  # the kit has RVT models only, which are copied under the LVT and SLVT names too, and its clock
  # gates give way to the project's model. flop and latch outputs get 10 ps, because in zero delay a
  # late leaf of the clock tree would otherwise see its neighbour's new value.
  for vt in R L SL; do
    for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
      awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' "$file" |
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/buf (Q, int_fwire_IQ);/buf #0.01 (Q, int_fwire_IQ);/' \
            -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
        > "$out/cells/$(basename "$file" .v)_$vt.v"
    done
  done
  grep -ohE '^\s*(TAPCELL|FILLER|DECAP)\w+' $design | sort -u |
    awk '{ print "module " $1 "; endmodule" }' > "$out/cells/physical.v"

  for file in $design "$out"/cells/*.v; do
    echo "$file" >> "$out/files.f"
  done
  defines="-DNETLIST"
fi

for file in $models $bench; do
  echo "$file" >> "$out/files.f"
done

# build and run
iverilog -g2012 -gno-assertions $defines -s pme_top_fourstate_tb -o "$out/fourstate.vvp" -c "$out/files.f" \
  > "$out/compile.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$out/fourstate.vvp" ]; then
  grep -v 'constant selects in always_\|must.*to be synthesized' "$out/compile.log" | head -20
  fail "compile failed, see $out/compile.log"
fi

timeout 300 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
status=$?
grep '^fourstate:' "$out/run.log"
[ $status -ne 124 ] || fail "simulation timed out"
if [ $status -ne 0 ] || ! grep -qx 'FOURSTATE PASS' "$out/run.log" || grep -q '^FOURSTATE FAIL' "$out/run.log"; then
  grep -q '^fourstate:' "$out/run.log" || tail -5 "$out/run.log"
  echo "FOURSTATE FAIL"
  exit 1
fi
echo "FOURSTATE PASS"
