#!/bin/bash
# the probe of u_slice_6 files its lag beats one cycle late, so the check that the four slices of a
# combiner present their lag beats in step must fail
cd "$(dirname "$0")/../.."
scripts/latency.sh --skew-lag 6 --out build/tb/latency_lag_skew
if [ $? -eq 0 ]; then
  echo "latency_lag_skew: the latency check passed a slice out of step"
  exit 1
fi
echo "latency_lag_skew: the latency check failed as it must"
