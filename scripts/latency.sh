#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=""
skew=-1
lag_skew=-1
out=build/tb/latency
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --skew-slice) skew=$2; shift 2 ;;
    --skew-lag) lag_skew=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: scripts/latency.sh [--netlist FILE_LIST] [--skew-slice N] [--skew-lag N] [--out DIR]"; exit 2 ;;
  esac
done

mkdir -p "$out"

if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "latency: no file list $netlist"; echo "LATENCY FAIL"; exit 1; }
  entries=$(grep -v '^\s*#' "$netlist" | grep -v '^\s*$')
  design=$(echo "$entries" | grep -v '^[A-Z_]*=')

  # a list may name the probe's signals, one NAME=expression line each, and the environment
  # still takes precedence
  while IFS='=' read -r name value; do
    case "$name" in
      CAP_DATA | CAP_VALID | LAG_DATA | LAG_VALID) [ -n "${!name:-}" ] || printf -v "$name" '%s' "$value" ;;
      *) echo "latency: unknown setting $name in $netlist"; echo "LATENCY FAIL"; exit 1 ;;
    esac
  done < <(echo "$entries" | grep '^[A-Z_]*=')
  limit=${LATENCY_TIMEOUT:-3600}
else
  design=$(python3 -c 'import json; print("\n".join(json.load(open("designs/pme_top.json"))["files"]))')
  design="$design
$(ls tests/unit/models/*.sv)"
  limit=${LATENCY_TIMEOUT:-300}
fi
for file in $design; do
  [ -f "$file" ] || { echo "latency: missing $file"; echo "LATENCY FAIL"; exit 1; }
done

cat > "$out/bind.sv" <<EOF
bind pme_slice pme_latency_probe u_latency_probe (
  .clk(clk),
  .cap_valid(${CAP_VALID:-cap_valid_q}),
  .cap_data(${CAP_DATA:-cap_data_q}),
  .lag_valid(${LAG_VALID:-lag_valid}),
  .lag_data(${LAG_DATA:-lag_data})
);
bind pme_top pme_latency_monitor u_latency_monitor (
  .clk(clk),
  .ing_iq(ing_iq),
  .ing_valid(ing_valid),
  .rpt_data(rpt_data),
  .rpt_valid(rpt_valid),
  .rpt_ready(rpt_ready)
);
EOF

# the build is kept while no input is newer than it
sources="$design tb/latency_monitor.sv model/pme_model_pkg.sv tb/pme_top_tb.sv"
signature="$sources $(md5sum < "$out/bind.sv")"
stale=1
if [ -x "$out/obj/sim" ] && [ -f "$out/sources" ] && [ "$(cat "$out/sources")" = "$signature" ]; then
  stale=0
  for file in $sources; do
    [ "$file" -nt "$out/obj/sim" ] && stale=1
  done
fi
echo "$signature" > "$out/sources.new"

[ $stale -eq 0 ] || verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Werror-IMPLICIT -j 4 --output-groups 4 --output-split-cfuncs 1000 \
  --top-module pme_top_tb $design tb/latency_monitor.sv model/pme_model_pkg.sv tb/pme_top_tb.sv "$out/bind.sv" \
  --Mdir "$out/obj" -o sim > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/sim" ]; then
  rm -f "$out/sources"
  grep -E '%Error' "$out/build.log" | head -20
  echo "LATENCY FAIL (build)"
  exit 1
fi

mv "$out/sources.new" "$out/sources"

status=0
for test in workload same_cycle; do
  log="$out/$test.log"
  timeout "$limit" "$out/obj/sim" +test=$test +latency_skew=$skew +lag_skew=$lag_skew +period_ns=1.01725 > "$log" 2>&1
  [ $? -ne 124 ] || echo "$test: no result within $limit s"
  echo "$test: $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)"
  grep '^LATENCY' "$log"
  if ! grep -q '^LATENCY PASS' "$log" || grep -q '^LATENCY FAIL' "$log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then echo "LATENCY PASS"; else echo "LATENCY FAIL"; fi
exit $status
