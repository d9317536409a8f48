#!/bin/bash
# the bus plan must fail on a top whose slice 6 has its cap_valid pin unconnected
# usage: tests/cases/bus_plan_open_cap_valid.sh TOP_ODB OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
mkdir -p "$2"
CASE_ODB="$1" CASE_OUT="$2/open_cap_valid.odb" openroad -exit -no_init tests/cases/top_open_cap_valid.tcl \
  > "$2/open_cap_valid.log" 2>&1 || { echo "bus_plan_open_cap_valid: the case was not built"; exit 1; }
BUS_PLAN_ODB="$2/open_cap_valid.odb" BUS_PLAN_RST="$2/open_cap_valid.rst" \
  openroad -exit -no_init scripts/bus_plan.tcl > "$2/bus_plan.log" 2>&1
status=$?
grep -q "^ingress lane 6 *FAIL" "$2/bus_plan.log"
found=$?
if [ $status -eq 0 ] || [ $found -ne 0 ]; then
  echo "bus_plan_open_cap_valid: the bus plan passed an open cap_valid"
  exit 1
fi
echo "bus_plan_open_cap_valid: the bus plan failed as it must"
