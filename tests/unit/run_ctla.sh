#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

out=${OUT:-$root/build/ctla/unit}
mkdir -p "$out"

# check NAME FILES...
# every bench runs once as written and once with +break=1, which moves one expectation and must
# fail, because a check that cannot fail proves nothing
check() {
  local name=$1
  shift
  if ! build "$out/$name" "${name}_tb" "$out/$name.build.log" -j 2 --timescale 1ns/1ps -Wno-lint \
      -Wno-style "$@"; then
    record 1 "$name, build failed (see $out/$name.build.log)"
    return
  fi
  run_bench "$out/$name.log" "${name}_tb PASS" "$out/$name/${name}_tb"
  record $? "$name"
  if run_bench "$out/$name.break.log" "${name}_tb PASS" "$out/$name/${name}_tb" +break=1; then
    record 1 "$name with +break=1 passed"
  else
    record 0 "$name with +break=1 fails as it must"
  fi
}

kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
check intake -DFUNCTIONAL -DUNIT_DELAY= "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
    tests/unit/intake_tb.sv rtl/intake.sv rtl/clock_gate.sv rtl/sram_512x32.sv \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
check lane_seq tests/unit/lane_seq_tb.sv rtl/lane_seq.sv

summary
