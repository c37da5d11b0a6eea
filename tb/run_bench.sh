#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${OUT:-build/bench}
jobs=${JOBS:-3}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# the runs: design.json's bench plusargs, one run each
mapfile -t RUNS < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ "${#RUNS[@]}" -eq 0 ]; then
  echo "no bench runs in design.json"
  exit 1
fi

mkdir -p "$out"

# vectors must be what the generator makes now
if ! python3 model/vectors.py --check > "$out/vectors_check.log" 2>&1; then
  echo "vectors: tests/cases/bench is stale or the generator failed; see $out/vectors_check.log"
  exit 1
fi

rtl=$(ls rtl/*.sv)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique -O1 -j "$jobs" \
    -Itb --top-module demod_lane_tb --Mdir "$out/obj" -o bench \
    "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" tb/models/*.v $rtl tb/demod_lane_tb.sv \
    > "$out/build.log" 2>&1; then
  grep -m5 '^%Error' "$out/build.log"
  echo "build failed; see $out/build.log"
  exit 1
fi

one() {
  local args=$1
  local name
  name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g' | tr -d ' ')
  local log="$out/run.$name.log"
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $args +period_ns=12.5 > "$log" 2>&1
  local code=$?
  local last
  last=$(sed -e '/^- .*: Verilog \$finish/,$d' -e '/^- S i m u l a t i o n/,$d' "$log" \
         | grep -v -e '^FIGURE ' -e '^SIGNOFF ' -e '^\s*$' | tail -n 1)
  local cpu
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  local verdict=PASS
  if [ "$code" -ne 0 ] || grep -q -e 'BENCH FAIL' -e '^%Error' "$log" || [ "$last" != "BENCH PASS" ]; then
    verdict=FAIL
  fi
  local figures
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-6s %-40s cpu %6s s  %s\n' "$verdict" "$name" "${cpu:-?}" "$figures"
  if [ "$verdict" = FAIL ]; then
    grep -m3 -e 'BENCH FAIL' -e '^ERROR' -e '^%Error' "$log" | sed 's/^/         /'
  fi
}
export -f one
export out

selected=()
if [ $# -gt 0 ]; then
  for want in "$@"; do
    for entry in "${RUNS[@]}"; do
      case "$entry" in "+test=$want"|"+test=$want "*) selected+=("$entry") ;; esac
    done
  done
else
  selected=("${RUNS[@]}")
fi
if [ "${#selected[@]}" -eq 0 ]; then
  echo "no run of design.json is named $*"
  exit 1
fi

printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'one "{}"' | tee "$out/summary.txt"

failed=$(grep -c '^FAIL' "$out/summary.txt")
total=$(awk '{for (i = 1; i < NF; i++) if ($i == "cpu") s += $(i + 1)} END {printf "%.1f", s}' "$out/summary.txt")
echo "runs: ${#selected[@]}, failed: $failed, cpu together: $total s (limit 40)"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
if [ $# -eq 0 ] && awk -v t="$total" 'BEGIN {exit !(t >= 40)}'; then
  echo "the runs together take 40 s or more"
  exit 1
fi
