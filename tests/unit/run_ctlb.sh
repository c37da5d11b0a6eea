#!/usr/bin/env bash
# Unit tests of the soft-decision FIFO and of the APB crossing with the register file.
# Builds tests/unit/soft_fifo_tb.sv and tests/unit/apb_tb.sv with the simulator into
# build/ctlb/, then runs each over several seeds, each from a random start state.
#
#   tests/unit/run_ctlb.sh            every run must print its PASS line and exit 0
#   tests/unit/run_ctlb.sh broken     one run of each with +break=1, an expectation made
#                                     wrong on purpose; every such run must fail
#
# Exit status 0 only when all runs went the way the mode asks. A run that cannot be built
# or started counts as a failure in both modes.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ctlb
mode=${1:-normal}
seeds=(1 2 3 4 5)
status=0

mkdir -p "$out"

# build NAME TOP FILES...
build() {
  local name=$1
  local top=$2
  shift 2
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -o "$top" --Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1; then
    echo "BUILD FAILED: $name (see $out/$name.build.log)"
    return 1
  fi
}

# run NAME TOP WORD SEED [PLUSARGS...]: 0 when the run printed 'WORD PASS' and exited 0
run() {
  local name=$1
  local top=$2
  local word=$3
  local seed=$4
  shift 4
  local log=$out/$name.seed$seed${1:+.broken}.log
  local rc=0
  timeout 120 "$out/$name/$top" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" \
      > "$log" 2>&1 || rc=$?
  if [ "$rc" -eq 0 ] && grep -q "^$word PASS" "$log"; then
    echo "pass  $name seed $seed"
    return 0
  fi
  echo "FAIL  $name seed $seed (exit $rc): $(grep -m1 -E 'FAIL' "$log" || tail -n1 "$log")"
  return 1
}

rtl=$root/rtl
build fifo soft_fifo_tb "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" "$rtl/soft_fifo.sv" \
    "$root/tests/unit/soft_fifo_tb.sv" || status=1
build apb apb_tb "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" "$rtl/apb_if.sv" "$rtl/lane_regs.sv" \
    "$root/tests/unit/apb_tb.sv" || status=1
if [ "$status" -ne 0 ]; then
  echo "RUN_CTLB FAIL (build)"
  exit 1
fi

if [ "$mode" = broken ]; then
  for pair in "fifo soft_fifo_tb SOFT_FIFO_TB" "apb apb_tb APB_TB"; do
    set -- $pair
    if run "$1" "$2" "$3" 1 +break=1; then
      echo "the broken expectation of $1 was not caught"
      status=1
    elif grep -q "^$3 FAIL" "$out/$1.seed1.broken.log"; then
      echo "expected: the broken expectation of $1 made the run fail"
    else
      echo "the run of $1 ended without its FAIL line"
      status=1
    fi
  done
  if [ "$status" -eq 0 ]; then
    echo "RUN_CTLB BROKEN-EXPECTATIONS CAUGHT"
  else
    echo "RUN_CTLB FAIL"
  fi
  exit "$status"
fi

for seed in "${seeds[@]}"; do
  run fifo soft_fifo_tb SOFT_FIFO_TB "$seed" || status=1
  run apb apb_tb APB_TB "$seed" || status=1
done

if [ "$status" -eq 0 ]; then
  echo "RUN_CTLB PASS"
else
  echo "RUN_CTLB FAIL"
fi
exit "$status"
