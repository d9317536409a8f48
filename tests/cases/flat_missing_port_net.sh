#!/bin/bash
# flat timing must fail when the slice's SPEF lacks the slice side of a boundary net
# usage: tests/cases/flat_missing_port_net.sh TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
mkdir -p "$5"

# drop the D_NET of the slice's job_ready port, which drives one load in the top for each slice
awk -v port=job_ready '
  /^\*D_NET/ { held = $0 "\n"; holding = 1; drop = 0; next }
  holding {
    held = held $0 "\n"
    if ($1 == "*P" && $2 == port) drop = 1
    if ($1 == "*END") {
      if (drop) dropped++; else printf "%s", held
      holding = 0
    }
    next
  }
  { print }
  END { exit dropped == 1 ? 0 : 1 }
' "$4" > "$5/slice_no_job_ready.spef"
if [ $? -ne 0 ]; then
  echo "flat_missing_port_net: $4 has no single D_NET of port job_ready"
  exit 1
fi

# one session is enough, because the annotation check is the same in every mode and corner
make flat-timing FLAT_OUT="$5/missing_port_net" FLAT_MODES=func FLAT_CORNERS=ss \
  TOP_NETLIST="$1" TOP_SPEF="$2" SLICE_NETLIST="$3" SLICE_SPEF="$5/slice_no_job_ready.spef" \
  > "$5/missing_port_net.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FLAT FAIL$" "$5/missing_port_net.log" \
  || ! grep -q "^FAIL 8 partially annotated drivers" "$5/missing_port_net.log"; then
  echo "flat_missing_port_net: flat timing passed a slice SPEF without the net of job_ready"
  exit 1
fi
echo "flat_missing_port_net: flat timing failed as it must"
