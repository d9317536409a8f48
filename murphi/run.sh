#!/bin/bash
# usage: murphi/run.sh [--faults]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
work=$root/build/murphi
limit=300
threads=4

mode=models
case "${1:-}" in
  "") ;;
  --faults) mode=faults ;;
  *) echo "usage: $0 [--faults]" >&2; exit 2 ;;
esac

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "murphi: $tool not found (apt-get install -y rumur gcc coreutils)" >&2
    exit 1
  fi
done

mkdir -p "$work/faults" || exit 1

# generate, compile and run one model; leaves its verdict in $verdict
check() {
  local name=$1 source=$2
  local log=$work/$name.log
  verdict=tool-failure
  detail=

  if ! rumur --quiet --threads "$threads" --deadlock-detection stuttering \
       --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    detail="rumur failed, see $work/$name.rumur.log"
    return
  fi
  if ! gcc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" > "$work/$name.gcc.log" 2>&1; then
    detail="gcc failed, see $work/$name.gcc.log"
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$work/$name" > "$log" 2>&1
  local status=$?
  seconds=$((SECONDS - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  [ -n "$states" ] || states=unknown

  if [ "$status" -eq 124 ]; then
    verdict=time-out
    detail="over $limit s"
  elif [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    verdict=pass
  elif [ "$status" -eq 1 ] && grep -q "error(s) found" "$log"; then
    verdict=fail
    detail=$(awk '/error trace for the error/ { getline; getline; sub(/^[[:space:]]+/, ""); print; exit }' "$log")
    [ -n "$detail" ] || detail=$(grep -m 1 -i "violated\|deadlock" "$log" | sed 's/^[[:space:]]*//')
  else
    verdict=tool-failure
    detail="verifier exited with $status, see $log"
  fi
}

failures=0

if [ "$mode" = models ]; then
  for name in commands pipeline; do
    check "$name" "$here/$name.m"
    printf '%-9s %-8s %12s states %5s s  %s\n' "$name" "$verdict" "${states:-}" "${seconds:-}" "$detail"
    [ "$verdict" = pass ] || failures=$((failures + 1))
  done
else
  faults=("$here"/faults/*.sed)
  if [ ! -e "${faults[0]}" ]; then
    echo "murphi: no fault variants in $here/faults" >&2
    exit 1
  fi
  for patch in "${faults[@]}"; do
    fault=$(basename "$patch" .sed)
    model=${fault%%-*}
    expect=$(sed -n 's/^# expect: //p' "$patch")
    copy=$work/faults/$fault.m

    if [ ! -f "$here/$model.m" ] || [ -z "$expect" ]; then
      echo "$fault: no model $model.m or no expect line" >&2
      failures=$((failures + 1))
      continue
    fi
    sed -f "$patch" "$here/$model.m" > "$copy"
    if cmp -s "$here/$model.m" "$copy"; then
      echo "$fault: patch no longer applies to $model.m" >&2
      failures=$((failures + 1))
      continue
    fi

    check "faults/$fault" "$copy"
    if [ "$verdict" = fail ] && [ "$detail" = "$expect" ]; then
      result=caught
    else
      result=missed
      failures=$((failures + 1))
    fi
    printf '%-32s %-7s %-6s %s\n' "$fault" "$result" "$verdict" "$detail"
  done
fi

exit $((failures > 0))
