#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(fwd inv)
fi

# overrides, for a run against other vectors or widths
vectors_dir=${FFT_VECTORS_DIR:-tests/cases/fft}
widths=${FFT_WIDTHS:-"9 10 12"}
jobs=${JOBS:-2}

rtl=(rtl/cmul.sv rtl/fft_twiddle_rom.sv rtl/fft_bf.sv rtl/fft_sdf_flop.sv rtl/fft_sdf_sram.sv
     rtl/fft_twiddle.sv rtl/fft_tags.sv rtl/sram_256x32.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v)

for unit in "${units[@]}"; do
  for width in $widths; do
    bench=fft_${unit}_tb
    out=build/fft/${bench}_w${width}
    if ! build "$out" "$bench" "$out/build.log" -j "$jobs" -Wno-lint -Wno-style --timescale 1ns/1ps \
        -GIQ_W="$width" "${rtl[@]}" "rtl/fft_${unit}.sv" "tests/unit/${bench}.sv"; then
      record 1 "$bench IQ_W=$width, build failed (see $out/build.log)"
      continue
    fi
    run_bench "$out/run.log" "^$bench IQ_W=$width: PASS" "$out/$bench" +vectors="$vectors_dir/${unit}_w${width}.hex"
    status=$?
    grep "^$bench" "$out/run.log"
    record "$status" "$bench IQ_W=$width (see $out/run.log)"
  done
done

summary
