#!/usr/bin/env bash
# Unit tests of carrier and derot_slice: lint, vector freshness, and both testbenches at
# IQ_W = 10 and 12 in the simulator.
#
# Reads rtl/carrier*.sv, rtl/cordic_atan2.sv, rtl/derot_slice.sv and the shared modules they
# use, tests/unit/carrier_tb.sv and derot_slice_tb.sv, and the vectors in tests/cases/carrier/,
# which model/gen_carrier_cases.py must reproduce exactly. Builds under build/carrier/. Exits
# non-zero if any step fails or cannot run; the last line counts the steps.
set -u
cd "$(dirname "$0")/../.."

BUILD=build/carrier
JOBS=2
CARRIER_RTL="rtl/carrier.sv rtl/carrier_square.sv rtl/carrier_facc.sv rtl/cordic_atan2.sv"
DEROT_RTL="rtl/derot_slice.sv rtl/cmul.sv rtl/sincos_rom.sv"
DEROT_SIM="rtl/sram_256x32.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" > "$BUILD/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (see $BUILD/$name.log)"
    tail -n 15 "$BUILD/$name.log"
  fi
}

# a run passes only with exit status 0 and its own PASS line
run_bench() {
  local binary=$1
  local name=$2
  "$binary" > "$BUILD/$name.out" 2>&1
  local status=$?
  cat "$BUILD/$name.out"
  [ "$status" -eq 0 ] && grep -q "^$name PASS" "$BUILD/$name.out"
}

mkdir -p "$BUILD"
for file in $CARRIER_RTL $DEROT_RTL $DEROT_SIM tests/unit/carrier_tb.sv tests/unit/derot_slice_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL  missing $file"
    failed=$((failed + 1))
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

step vectors python3 model/gen_carrier_cases.py --check

for w in 10 12; do
  step "lint_carrier_w$w" verilator --lint-only -Wall -GIQ_W=$w --top-module carrier $CARRIER_RTL
  step "lint_derot_w$w" verilator --lint-only -Wall -GIQ_W=$w --top-module derot_slice $DEROT_RTL
  step "build_carrier_w$w" verilator --binary --timing -Wno-fatal -Wno-INITIALDLY -GIQ_W=$w \
    --top-module carrier_tb -Mdir "$BUILD/carrier_w$w" -o carrier_tb -j $JOBS -CFLAGS -O0 \
    tests/unit/carrier_tb.sv $CARRIER_RTL
  step "build_derot_w$w" verilator --binary --timing -Wno-fatal -Wno-INITIALDLY -GIQ_W=$w \
    --top-module derot_slice_tb -Mdir "$BUILD/derot_w$w" -o derot_slice_tb -j $JOBS -CFLAGS -O0 \
    tests/unit/derot_slice_tb.sv $DEROT_RTL $DEROT_SIM
  step "carrier_tb_w$w" run_bench "$BUILD/carrier_w$w/carrier_tb" carrier_tb
  grep -h "FIGURE\|passed" "$BUILD/carrier_tb_w$w.log"
  step "derot_slice_tb_w$w" run_bench "$BUILD/derot_w$w/derot_slice_tb" derot_slice_tb
  grep -h "FIGURE\|passed" "$BUILD/derot_slice_tb_w$w.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
