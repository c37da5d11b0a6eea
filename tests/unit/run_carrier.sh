#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

out=build/carrier
jobs=2
carrier_rtl="rtl/carrier.sv rtl/carrier_square.sv rtl/carrier_facc.sv rtl/cordic_atan2.sv"
derot_rtl="rtl/derot_slice.sv rtl/cmul.sv rtl/sincos_rom.sv"
derot_sim="rtl/sram_256x32.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
mkdir -p "$out"

for file in $carrier_rtl $derot_rtl $derot_sim tests/unit/carrier_tb.sv tests/unit/derot_slice_tb.sv; do
  if [ ! -f "$file" ]; then
    record 1 "missing $file"
  fi
done
if [ "$failed" -ne 0 ]; then
  summary
  exit 1
fi

step vectors "$out/vectors.log" python3 model/gen_carrier_cases.py --check

for w in 10 12; do
  step "lint_carrier_w$w" "$out/lint_carrier_w$w.log" \
      verilator --lint-only -Wall -GIQ_W=$w --top-module carrier $carrier_rtl
  step "lint_derot_w$w" "$out/lint_derot_w$w.log" \
      verilator --lint-only -Wall -GIQ_W=$w --top-module derot_slice $derot_rtl
  step "build_carrier_w$w" "$out/build_carrier_w$w.log" build "$out/carrier_w$w" carrier_tb \
      /dev/stdout -Wno-INITIALDLY -GIQ_W=$w -j $jobs -CFLAGS -O0 tests/unit/carrier_tb.sv $carrier_rtl
  step "build_derot_w$w" "$out/build_derot_w$w.log" build "$out/derot_w$w" derot_slice_tb \
      /dev/stdout -Wno-INITIALDLY -GIQ_W=$w -j $jobs -CFLAGS -O0 tests/unit/derot_slice_tb.sv \
      $derot_rtl $derot_sim
  run_bench "$out/carrier_tb_w$w.log" "^carrier_tb PASS" "$out/carrier_w$w/carrier_tb"
  record $? "carrier_tb_w$w"
  grep -h "FIGURE\|passed" "$out/carrier_tb_w$w.log"
  run_bench "$out/derot_slice_tb_w$w.log" "^derot_slice_tb PASS" "$out/derot_w$w/derot_slice_tb"
  record $? "derot_slice_tb_w$w"
  grep -h "FIGURE\|passed" "$out/derot_slice_tb_w$w.log"
done

summary
