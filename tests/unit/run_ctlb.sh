#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

out=$root/build/ctlb
mode=${1:-normal}
mkdir -p "$out"

rtl=$root/rtl
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build "$out/fifo" soft_fifo_tb "$out/fifo.build.log" -j 2 -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL -DUNIT_DELAY= "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$rtl/sync_bit.sv" \
    "$rtl/reset_sync.sv" "$rtl/clock_gate.sv" "$rtl/soft_fifo.sv" tests/unit/soft_fifo_tb.sv
record $? "build soft_fifo_tb"
build "$out/apb" apb_tb "$out/apb.build.log" -j 2 -Wno-lint -Wno-style "$rtl/sync_bit.sv" \
    "$rtl/reset_sync.sv" "$rtl/apb_if.sv" "$rtl/lane_regs.sv" tests/unit/apb_tb.sv
record $? "build apb_tb"
if [ "$failed" -ne 0 ]; then
  summary
  exit 1
fi

# run NAME TOP WORD SEED PLUSARGS...
# every run starts from a random state
run() {
  local name=$1
  local top=$2
  local word=$3
  local seed=$4
  shift 4
  run_bench "$out/$name.seed$seed${1:+.broken}.log" "^$word PASS" "$out/$name/$top" +seed="$seed" \
      +verilator+rand+reset+2 +verilator+seed+"$seed" "$@"
}

# with the argument broken, one run of each bench gets an expectation made wrong on purpose
# (+break=1), and each such run must fail
if [ "$mode" = broken ]; then
  for bench in "fifo soft_fifo_tb SOFT_FIFO_TB" "apb apb_tb APB_TB"; do
    set -- $bench
    if run "$1" "$2" "$3" 1 +break=1; then
      record 1 "$1 with +break=1 passed"
    elif grep -q "^$3 FAIL" "$out/$1.seed1.broken.log"; then
      record 0 "$1 with +break=1 fails as it must"
    else
      record 1 "$1 with +break=1 ended without its FAIL line"
    fi
  done
  summary
  exit
fi

for seed in 1 2 3 4 5; do
  run fifo soft_fifo_tb SOFT_FIFO_TB "$seed"
  record $? "soft_fifo_tb seed $seed (see $out/fifo.seed$seed.log)"
  run apb apb_tb APB_TB "$seed"
  record $? "apb_tb seed $seed (see $out/apb.seed$seed.log)"
done

summary
