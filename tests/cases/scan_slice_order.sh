#!/bin/bash
# a top netlist in which the first slice takes scan_in[1] and scan_in[2] from each other's nets,
# so that its chain 1 closes on itself and chain 0 of the top skips it
# usage: tests/cases/scan_slice_order.sh NETLIST OUT
set -euo pipefail
perl -0pe 's/(\bpme_slice\s+\w+\s*\([^;]*?\.scan_in\(\{[^,]+,)([^,]+),([^,]+),/$1$3,$2,/' "$1" > "$2"
if cmp -s "$1" "$2"; then
  echo "no slice scan_in bus found in $1"
  exit 1
fi
