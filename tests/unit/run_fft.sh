#!/usr/bin/env bash
# Builds and runs the unit benches of fft_fwd and fft_inv for IQ_W = 9, 10 and 12 with the
# simulator (--binary --timing), each against its vector file in tests/cases/fft/. Build
# output goes to build/fft/<bench>_w<IQ_W>/. Exits non-zero if any build or run fails or
# does not print its PASS line.
#
# Usage: tests/unit/run_fft.sh [fwd|inv ...]   (default: both), from any folder.
# Environment: FFT_VECTORS_DIR overrides tests/cases/fft (for a check against other vectors),
# FFT_WIDTHS overrides "9 10 12", JOBS the build's parallel jobs (default 2).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

units=("$@")
if [ ${#units[@]} -eq 0 ]; then
    units=(fwd inv)
fi
vectors_dir=${FFT_VECTORS_DIR:-tests/cases/fft}
widths=${FFT_WIDTHS:-"9 10 12"}
jobs=${JOBS:-2}

rtl=(rtl/cmul.sv rtl/fft_twiddle_rom.sv rtl/fft_bf.sv rtl/fft_sdf_flop.sv rtl/fft_sdf_sram.sv
     rtl/fft_twiddle.sv rtl/fft_tags.sv rtl/sram_256x32.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v)

status=0
for unit in "${units[@]}"; do
    for width in $widths; do
        bench=fft_${unit}_tb
        out=build/fft/${bench}_w${width}
        vectors=$vectors_dir/${unit}_w${width}.hex
        mkdir -p "$out"
        if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
                --timescale 1ns/1ps -GIQ_W="$width" --top-module "$bench" \
                -Mdir "$out" -o "$bench" \
                "${rtl[@]}" "rtl/fft_${unit}.sv" "tests/unit/${bench}.sv" > "$out/build.log" 2>&1; then
            echo "$bench IQ_W=$width: FAIL, build failed (see $out/build.log)"
            status=1
            continue
        fi
        "$out/$bench" +vectors="$vectors" > "$out/run.log" 2>&1
        rc=$?
        cat "$out/run.log" | grep "^$bench" || true
        if [ $rc -ne 0 ] || ! grep -q "^$bench IQ_W=$width: PASS" "$out/run.log"; then
            echo "$bench IQ_W=$width: FAIL (exit $rc, see $out/run.log)"
            status=1
        fi
    done
done
exit $status
