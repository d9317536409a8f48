#!/bin/bash
# a copy of the egress whose skid_valid has lost its reset, on which the four-state check must fail
cd "$(dirname "$0")/../.."

work=build/fourstate/lost_reset
rm -rf "$work"
mkdir -p "$work"

sed '/if (reset) begin/,/end else/{/skid_valid <= 1.b0;/d}' rtl/top/pme_top_egress.sv > "$work/pme_top_egress.sv"
removed=$(diff rtl/top/pme_top_egress.sv "$work/pme_top_egress.sv" | grep -c '^<')
if [ "$removed" -ne 1 ]; then
  echo "fourstate_lost_reset: expected to remove one reset line of skid_valid, removed $removed"
  exit 1
fi

python3 -c 'import json; print("\n".join(json.load(open("designs/pme_top.json"))["files"]))' |
  sed "s#^rtl/top/pme_top_egress.sv\$#$work/pme_top_egress.sv#" > "$work/files.txt"
grep -qx "$work/pme_top_egress.sv" "$work/files.txt" || { echo "fourstate_lost_reset: the egress is not in the design"; exit 1; }

scripts/fourstate.sh --rtl "$work/files.txt" --out "$work/run" | tee "$work/run.log"
status=${PIPESTATUS[0]}

if [ "$status" -eq 0 ]; then
  echo "fourstate_lost_reset: the four-state check passed a register without reset"
  exit 1
fi
if ! grep -q '^fourstate: egress .*unknown in .* first u_egress.skid_valid' "$work/run.log"; then
  echo "fourstate_lost_reset: the four-state check failed, but not on u_egress.skid_valid"
  exit 1
fi
echo "fourstate_lost_reset: the four-state check failed as it must"
