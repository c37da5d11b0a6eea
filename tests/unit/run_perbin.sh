#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

threads=2
if [ "${1:-}" = "-j" ] && [ -n "${2:-}" ]; then
  threads=$2
fi
out=$root/build/perbin
mkdir -p "$out"

# generated files against the model
rm -rf "$out/cases"
python3 model/gen_perbin_cases.py "$out/cases" > /dev/null
diff -r -q "$out/cases" tests/cases/perbin
record $? "vectors in tests/cases/perbin match model/gen_perbin_cases.py"
python3 model/gen_sincos_rom.py "$out/sincos_rom.sv" > /dev/null
diff -q "$out/sincos_rom.sv" rtl/sincos_rom.sv
record $? "rtl/sincos_rom.sv matches model/gen_sincos_rom.py"

# lint at both widths
for width in 10 12; do
  verilator --lint-only -Wall -GIQ_W="$width" --top-module perbin rtl/perbin.sv rtl/cmul.sv rtl/sincos_rom.sv \
    > "$out/lint_perbin_w$width.log" 2>&1
  record $? "lint perbin IQ_W=$width"
  verilator --lint-only -Wall -GIQ_W="$width" --top-module coef_update rtl/coef_update.sv \
    > "$out/lint_coef_update_w$width.log" 2>&1
  record $? "lint coef_update IQ_W=$width"
done

models="tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
rtl="rtl/perbin.sv rtl/cmul.sv rtl/sincos_rom.sv rtl/sram_256x32.sv rtl/sram_512x32.sv"

# build_and_run BENCH WIDTH FILES...
build_and_run() {
  local bench=$1
  local width=$2
  shift 2
  local dir=$out/${bench}_w${width}
  if ! build "$dir" "$bench" "$dir.log.build" -Wno-lint -Wno-style -j "$threads" -GIQ_W="$width" \
      "tests/unit/$bench.sv" "$@"; then
    tail -20 "$dir.log.build"
    record 1 "$bench IQ_W=$width (build)"
    return
  fi
  run_bench "$dir.log" ": PASS" "$dir/$bench"
  local status=$?
  grep -E "MISMATCH|PASS|FAIL|Error|error" "$dir.log" | head -20
  record "$status" "$bench IQ_W=$width (log $dir.log)"
}

for width in 10 12; do
  build_and_run perbin_tb "$width" $rtl $models
  build_and_run coef_update_tb "$width" $rtl rtl/coef_update.sv rtl/clock_gate.sv $models \
    -DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"
done

summary
