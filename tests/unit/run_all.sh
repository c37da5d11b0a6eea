#!/usr/bin/env bash
# Runs every unit bench script in this folder and prints one line per script, then a total.
# Exits non-zero if any script fails or is missing.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

passed=0
failed=0
for script in run_fft.sh run_perbin.sh run_carrier.sh run_ctla.sh run_ctlb.sh; do
    if [ ! -x "tests/unit/$script" ] && [ ! -f "tests/unit/$script" ]; then
        echo "unit $script: missing"
        failed=$((failed + 1))
        continue
    fi
    mkdir -p build/unit
    if bash "tests/unit/$script" > "build/unit/${script%.sh}.log" 2>&1; then
        echo "unit $script: pass"
        passed=$((passed + 1))
    else
        echo "unit $script: FAIL (build/unit/${script%.sh}.log)"
        tail -5 "build/unit/${script%.sh}.log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
