#!/usr/bin/env bash
# Builds and runs the unit testbenches of perbin and coef_update with the simulator, for
# IQ_W 10 and 12, from the repository's root. Before that it regenerates the vectors and the
# sine/cosine ROM into build/perbin/ and fails if the committed copies differ from what the
# model gives now, and lints both units at -Wall. Build output goes to build/perbin/. The exit
# status is 0 only if every step passed.
#
# Usage: tests/unit/run_perbin.sh [-j THREADS]
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
THREADS=2
if [ "${1:-}" = "-j" ] && [ -n "${2:-}" ]; then
  THREADS=$2
fi
BUILD=$ROOT/build/perbin
mkdir -p "$BUILD"
status=0
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    status=1
    echo "FAIL $2"
  fi
}

# generated files must match the model
rm -rf "$BUILD/cases"
python3 model/gen_perbin_cases.py "$BUILD/cases" > /dev/null
diff -r -q "$BUILD/cases" tests/cases/perbin
record $? "vectors in tests/cases/perbin match model/gen_perbin_cases.py"
python3 model/gen_sincos_rom.py "$BUILD/sincos_rom.sv" > /dev/null
diff -q "$BUILD/sincos_rom.sv" rtl/sincos_rom.sv
record $? "rtl/sincos_rom.sv matches model/gen_sincos_rom.py"

# the units themselves are lint-clean at -Wall, for both widths
for width in 10 12; do
  verilator --lint-only -Wall -GIQ_W="$width" --top-module perbin rtl/perbin.sv rtl/cmul.sv rtl/sincos_rom.sv \
    > "$BUILD/lint_perbin_w$width.log" 2>&1
  record $? "lint perbin IQ_W=$width"
  verilator --lint-only -Wall -GIQ_W="$width" --top-module coef_update rtl/coef_update.sv \
    > "$BUILD/lint_coef_update_w$width.log" 2>&1
  record $? "lint coef_update IQ_W=$width"
done

MODELS="tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
CELLS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
RTL="rtl/perbin.sv rtl/cmul.sv rtl/sincos_rom.sv rtl/sram_256x32.sv rtl/sram_512x32.sv"

build_and_run() {
  local bench=$1 width=$2
  shift 2
  local dir=$BUILD/${bench}_w${width}
  local log=$dir.log
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$THREADS" \
      --top-module "$bench" -GIQ_W="$width" -Mdir "$dir" \
      "tests/unit/$bench.sv" "$@" > "$log.build" 2>&1; then
    tail -20 "$log.build"
    record 1 "$bench IQ_W=$width (build)"
    return
  fi
  timeout 120 "$dir/V$bench" > "$log" 2>&1
  local rc=$?
  grep -E "MISMATCH|PASS|FAIL|Error|error" "$log" | head -20
  if [ $rc -eq 0 ] && grep -q ": PASS" "$log"; then
    record 0 "$bench IQ_W=$width"
  else
    record 1 "$bench IQ_W=$width (exit $rc, log $log)"
  fi
}

for width in 10 12; do
  build_and_run perbin_tb "$width" $RTL $MODELS
  build_and_run coef_update_tb "$width" $RTL rtl/coef_update.sv rtl/clock_gate.sv $MODELS \
    -DFUNCTIONAL -DUNIT_DELAY= "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v"
done

echo "$passed passed, $failed failed"
exit $status
