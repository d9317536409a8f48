#!/bin/bash
# the probe of u_slice_3 reads its capture register one cycle late, so the latency check must fail
cd "$(dirname "$0")/../.."
scripts/latency.sh --skew-slice 3
if [ $? -eq 0 ]; then
  echo "latency_skew: the latency check passed a skewed probe"
  exit 1
fi
echo "latency_skew: the latency check failed as it must"
