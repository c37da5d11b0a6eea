#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

out=${OUT:-$root/build/gates}
mode=${1:-normal}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [ ! -f tests/cases/bench/workload/in.hex ] || ! ls "$rtl"/*.sv > /dev/null 2>&1; then
  record 1 "clock_gates_tb inputs missing"
  summary
  exit 1
fi
build "$out/obj" clock_gates_tb "$out/build.log" -j 4 --timescale 1ns/1ps -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique -O1 "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
    tb/models/*.v "$rtl"/*.sv tests/unit/clock_gates_tb.sv
record $? "build clock_gates_tb (see $out/build.log)"
if [ "$failed" -ne 0 ]; then
  summary
  exit 1
fi

# each broken run moves one expectation (1 an engine span, 2 a FIFO word, 3 a port gate's
# cycle after an access, 4 one bit of the free copy's transform output) and must fail
for number in 1 2 3 4; do
  log=$out/run.break$number.log
  if run_bench "$log" "^CLOCK_GATES_TB PASS" "$out/obj/clock_gates_tb" +break="$number"; then
    record 1 "clock_gates_tb with +break=$number passed"
  elif grep -q "^CLOCK_GATES_TB FAIL" "$log"; then
    record 0 "clock_gates_tb with +break=$number fails as it must"
  else
    record 1 "clock_gates_tb with +break=$number ended without its FAIL line (see $log)"
  fi
done
if [ "$mode" = broken ]; then
  summary
  exit
fi

run_bench "$out/run.log" "^CLOCK_GATES_TB PASS" "$out/obj/clock_gates_tb"
status=$?
grep -E "^(cycles|update|APB|compared|NOTE)" "$out/run.log"
record "$status" "clock_gates_tb (see $out/run.log)"

summary
