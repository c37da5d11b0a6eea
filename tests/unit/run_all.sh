#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

mkdir -p build/unit
for script in run_fft.sh run_perbin.sh run_carrier.sh run_ctla.sh run_ctlb.sh run_gates.sh; do
  log=build/unit/${script%.sh}.log
  if [ ! -f "tests/unit/$script" ]; then
    record 1 "unit $script: missing"
    continue
  fi
  bash "tests/unit/$script" > "$log" 2>&1
  status=$?
  record "$status" "unit $script (see $log)"
  if [ "$status" -ne 0 ]; then
    tail -5 "$log"
  fi
done

summary
