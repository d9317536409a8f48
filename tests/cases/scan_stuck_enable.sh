#!/bin/bash
# a netlist in which the first scan flop has its scan enable tied low, so that it captures its D
# pin in every shift cycle and breaks its chain while every wire of the chain is still in place
# usage: tests/cases/scan_stuck_enable.sh NETLIST OUT
set -euo pipefail
perl -0pe 's/(\bSDFHx\d_ASAP7_75t_\w+\s[^;]*?\.SE\()[^)]*\)/${1}1'"'"'b0)/' "$1" > "$2"
if cmp -s "$1" "$2"; then
  echo "no scan flop found in $1"
  exit 1
fi
