#!/bin/bash
# usage: scripts/latency_netlists.sh [--lists-only] [synth | slice_final | final ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${LATENCY_NETLISTS_WORK:-build/latency-netlists}
top_synth=${TOP_SYNTH:-build/pme_top_final/results/asap7/pme_top/base/1_2_yosys.v}
slice_synth=${SLICE_SYNTH:-build/pme_slice/results/asap7/pme_slice/base/1_2_yosys.v}
slice_final=${SLICE_FINAL:-build/pme_slice/results/asap7/pme_slice/eco/6_final.v}
top_final=${TOP_FINAL:-}
if [ -z "$top_final" ]; then
  for candidate in build/pme_top/results/asap7/pme_top/eco_vt/6_final.v build/pme_top_final/results/asap7/pme_top/base/6_final.v; do
    [ -s "$candidate" ] && { top_final=$candidate; break; }
  done
fi

lists_only=0
pairs=""
for arg in "$@"; do
  case "$arg" in
    --lists-only) lists_only=1 ;;
    synth | slice_final | final) pairs="$pairs $arg" ;;
    *) echo "usage: scripts/latency_netlists.sh [--lists-only] [synth | slice_final | final ...]"; exit 2 ;;
  esac
done
pairs=${pairs:-synth slice_final final}

mkdir -p "$work/netlists" "$work/cells"

# netlists
# every netlist is copied with its time stamp, because the flows rewrite them in place and an
# unchanged copy must not force a new build
copy() {
  [ -s "$1" ] || return 1
  cp -p "$1" "$work/netlists/$2.v"
}

# cell models
# the kit has RVT models only, which are copied under the LVT and SLVT names too, and its clock
# gates give way to the project's model. flop and latch outputs get 10 ps, because in zero delay a
# late leaf of the clock tree would otherwise see its neighbour's new value. the state primitives
# start high, so every QN flop starts at 0 as the RTL does, because verilator has no X and the
# probe would otherwise count the 1s that stand ahead of the reset as captured REs.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
ls "$kit"/asap7sc7p5t_*_RVT_TT_*.v > /dev/null 2>&1 || { echo "latency_netlists: no cell models in $kit"; exit 1; }
for vt in R L SL; do
  for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
    cells="$work/cells/$(basename "$file" .v)_$vt.v"
    awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' "$file" |
      awk '/^primitive/ { state = ($2 !~ /_err$/) }
           { print }
           state && /^[ \t]*reg q;/ { print "\tinitial q = 1'"'"'b1;" }
           /^endprimitive/ { state = 0 }' |
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
          -e 's/buf (Q, int_fwire_IQ);/buf #0.01 (Q, int_fwire_IQ);/' \
          -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
      > "$cells.new"

    # an unchanged copy keeps its time stamp, so that the build is kept
    if cmp -s "$cells.new" "$cells"; then rm "$cells.new"; else mv "$cells.new" "$cells"; fi
  done
done

# file list of one pair
# the capture register is bit-blasted by synthesis, so the probe reads its 32 nets in one
# concatenation. lag_data and lag_valid stay ports and keep their names.
write_list() {
  local pair=$1 top=$2 slice=$3
  local list="$work/$pair/files.txt"
  mkdir -p "$work/$pair"
  for bit in $(seq 0 31); do
    grep -qF "wire \\cap_data_q[$bit] ;" "$work/netlists/$slice.v" ||
      { echo "latency_netlists: $slice has no net cap_data_q[$bit]"; return 1; }
  done
  grep -qE '^\s*wire cap_valid_q;' "$work/netlists/$slice.v" ||
    { echo "latency_netlists: $slice has no net cap_valid_q"; return 1; }
  cat "$work/netlists/$top.v" "$work/netlists/$slice.v" | grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w+' | sort -u |
    awk '{ print "module " $1 "; endmodule" }' > "$work/$pair/physical.v.new"
  # an unchanged file keeps its time stamp, so that the build of the pair is kept
  if cmp -s "$work/$pair/physical.v.new" "$work/$pair/physical.v"; then
    rm "$work/$pair/physical.v.new"
  else
    mv "$work/$pair/physical.v.new" "$work/$pair/physical.v"
  fi

  {
    echo "# $pair: $top with $slice"
    (cd "$work/netlists" && md5sum "$top.v" "$slice.v") | sed 's/^/# /'
    echo "# the testbench imports the project's package of constants"
    echo "rtl/common/pme_pkg.sv"
    echo "$work/netlists/$top.v"
    echo "$work/netlists/$slice.v"
    ls "$work"/cells/*.v
    echo "tests/unit/models/fakeram_256x128.sv"
    echo "tests/unit/models/ICGx1_ASAP7_75t_R.sv"
    echo "$work/$pair/physical.v"
    echo "CAP_VALID=cap_valid_q"
    echo "CAP_DATA={$(for bit in $(seq 31 -1 0); do printf '\\cap_data_q[%d] ' "$bit"; [ "$bit" -gt 0 ] && printf ', '; done)}"
    echo "LAG_VALID=lag_valid"
    echo "LAG_DATA=lag_data"
  } > "$list"

  # scripts/fourstate.sh makes its own cell models and takes the two netlists alone
  printf '%s\n' "$work/netlists/$top.v" "$work/netlists/$slice.v" > "$work/$pair/netlists.txt"
  echo "latency_netlists: $list"
}

status=0
ran=""
for pair in $pairs; do
  case "$pair" in
    synth) top=$top_synth; slice=$slice_synth; top_name=pme_top_synth; slice_name=pme_slice_synth ;;
    slice_final) top=$top_synth; slice=$slice_final; top_name=pme_top_synth; slice_name=pme_slice_final ;;
    final) top=$top_final; slice=$slice_final; top_name=pme_top_final; slice_name=pme_slice_final ;;
  esac
  if ! copy "$top" "$top_name" || ! copy "$slice" "$slice_name"; then
    echo "latency_netlists: $pair: a netlist is missing (top ${top:-6_final.v}, slice $slice)"
    echo "$pair: LATENCY FAIL (no netlist)"
    status=1
    continue
  fi
  write_list "$pair" "$top_name" "$slice_name" || { echo "$pair: LATENCY FAIL (probe nets)"; status=1; continue; }
  [ $lists_only -eq 1 ] && continue

  start=$(date +%s)
  scripts/latency.sh --netlist "$work/$pair/files.txt" --out "$work/$pair" > "$work/$pair/latency.log" 2>&1
  result=$?
  grep -E '^(LATENCY|workload|same_cycle)' "$work/$pair/latency.log" | sed "s/^/$pair: /"
  echo "$pair: $(( $(date +%s) - start )) s"
  [ $result -eq 0 ] || status=1
  ran="$ran $pair"
done

[ $lists_only -eq 1 ] && exit $status
if [ $status -eq 0 ]; then echo "LATENCY NETLISTS PASS:$ran"; else echo "LATENCY NETLISTS FAIL"; fi
exit $status
