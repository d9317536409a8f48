#!/bin/bash
# flat timing must fail when the top's SPEF is the slice's, and when the top netlist is missing
# usage: tests/cases/flat_wrong_spef.sh TOP_NETLIST SLICE_NETLIST SLICE_SPEF OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
mkdir -p "$4"
failed=0

make flat-timing FLAT_OUT="$4/wrong_spef" TOP_NETLIST="$1" SLICE_NETLIST="$2" TOP_SPEF="$3" SLICE_SPEF="$3" \
  > "$4/wrong_spef.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FLAT FAIL$" "$4/wrong_spef.log" \
  || ! grep -q "is the SPEF of pme_slice, not pme_top" "$4/wrong_spef.log"; then
  echo "flat_wrong_spef: flat timing passed the slice's SPEF as the top's"
  failed=1
fi

make flat-timing FLAT_OUT="$4/no_netlist" TOP_NETLIST="$4/absent.v" SLICE_NETLIST="$2" SLICE_SPEF="$3" \
  FLAT_NO_PARASITICS=1 > "$4/no_netlist.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL missing $4/absent.v" "$4/no_netlist.log"; then
  echo "flat_wrong_spef: flat timing passed a missing netlist"
  failed=1
fi

[ $failed -eq 0 ] && echo "flat_wrong_spef: flat timing failed as it must"
exit $failed
