#!/bin/bash
# a slice abstract in which clk sits one pin pitch (0.096 um) east of its place in the pin table,
# which scripts/slice_pin_table.py --check must refuse
# usage: tests/cases/slice_pin_moved.sh LEF OUT
set -euo pipefail
perl -0pe 's/(PIN clk\n.*?RECT\s+)(\S+) (\S+) (\S+)/sprintf("%s%.3f %s %.3f", $1, $2 + 0.096, $3, $4 + 0.096)/se' "$1" > "$2"
if cmp -s "$1" "$2"; then
  echo "no clk pin shape found in $1"
  exit 1
fi
