#!/usr/bin/env bash
# usage: RESULTS=DIR OUTLINE=base|compact|respin OUT=DIR SPEF_SS=FILE SPEF_TT=FILE SPEF_FF=FILE [SDC="FILE ..."] [RESET_ASSERT=1] scripts/measure.sh [--bad]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The layout, its outline and the log folder are always named, so that a measurement never falls
# back to another layout's files.
results=${RESULTS:-}
if [ -z "$results" ] && [ -z "${FLOORPLAN:-}" -o -z "${LAYOUT:-}" -o -z "${NETLIST:-}" ]; then
  echo "measure: ERROR no layout named: set RESULTS, or FLOORPLAN, LAYOUT and NETLIST"
  exit 2
fi
floorplan=${FLOORPLAN:-$results/2_floorplan.def}
layout=${LAYOUT:-$results/6_final.def}
netlist=${NETLIST:-$results/6_final.v}
outline=${OUTLINE:-}
if [ "$outline" != base ] && [ "$outline" != compact ] && [ "$outline" != respin ]; then
  echo "measure: ERROR OUTLINE is '$outline', not base, compact or respin"
  exit 2
fi
out=${OUT:-}
if [ -z "$out" ]; then
  echo "measure: ERROR no log folder named: set OUT"
  exit 2
fi
jobs=${JOBS:-3}
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
fi

# inputs
inputs=(FLOORPLAN="$floorplan" LAYOUT="$layout" NETLIST="$netlist" SPEF_SS="${SPEF_SS:-}" SPEF_TT="${SPEF_TT:-}"
        SPEF_FF="${SPEF_FF:-}")
if [ $bad = 1 ]; then
  inputs+=(BAD_CLOCK_LAYOUT="${BAD_CLOCK_LAYOUT:-}" BAD_CLOCK_SPEF="${BAD_CLOCK_SPEF:-}")
  if [ "${RESET_ASSERT:-0}" = 1 ]; then
    inputs+=(BAD_RESET_LAYOUT="${BAD_RESET_LAYOUT:-}" BAD_RESET_SPEF="${BAD_RESET_SPEF:-}")
  fi
fi
for input in "${inputs[@]}"; do
  if [ ! -f "${input#*=}" ]; then
    echo "measure: ERROR no file for ${input%%=*} (given '${input#*=}')"
    exit 2
  fi
done

# checks as name, command and, for a bad input, the line that names the planted miss
checks=()
add() {
  checks+=("$1"$'\t'"$2"$'\t'"${3:-}")
}

tcl() {
  echo "$openroad -no_init -no_splash -exit scripts/$1.tcl"
}

# Each timing session loads one corner and that corner's own extraction, as the sign-off times,
# because with several corners in one session the clock latencies can mix between them.
corner() {
  local name=SPEF_${1^^}
  echo "CORNERS=$1 $name=${!name}"
}

if [ $bad = 0 ]; then
  logs=$out
  mkdir -p "$logs"
  add utilization "LAYOUT=$floorplan OUTLINE=$outline $(tcl utilization)"
  add hold_buffer_share "LAYOUT=$layout $(tcl hold_buffer_share)"
  if [ "$outline" != base ]; then
    add port_registers "LAYOUT=$layout $(tcl port_registers)"
  fi
  for mode in func shift; do
    for at in ss tt ff; do
      add clock_report_${mode}_$at "LAYOUT=$layout MODE=$mode $(corner $at) $(tcl clock_report)"
    done
    add hold_tt_$mode "LAYOUT=$layout MODE=$mode $(corner tt) $(tcl hold_tt)"
    for at in tt ff; do
      add sram_hold_margin_${mode}_$at "LAYOUT=$layout MODE=$mode $(corner $at) $(tcl sram_hold_margin)"
    done
  done
  # the lane reset's assertion at u_coef, on layouts whose synchroniser asserts at a clock edge
  if [ "${RESET_ASSERT:-0}" = 1 ]; then
    for at in ss tt ff; do
      add reset_assert_$at "LAYOUT=$layout MODE=func $(corner $at) $(tcl reset_assert)"
    done
  fi
  add scan_flush "$python scripts/scan_flush.py $netlist --work $out/scan_flush"
  # the capture test needs the gates of release 1.3, whose test enable is scan_en
  if [ "${CAPTURE:-0}" = 1 ]; then
    add scan_capture "$python scripts/scan_flush.py $netlist --capture --jobs 2 --work $out/scan_capture"
  fi
else
  logs=$out/bad
  mkdir -p "$logs"
  faults=$(cd "$logs" && pwd)

  # core cut to half height
  awk '/^ROW /{ y = $5 + 0; if (!max || y > max) max = y; rows[NR] = $0; next } { lines[NR] = $0 }
       END { for (i = 1; i <= NR; i++) if (i in rows) { split(rows[i], f, " "); if (f[5] + 0 <= max / 2) print rows[i] } else print lines[i] }' \
    "$floorplan" > "$faults/floorplan_half_core.def"
  add utilization "LAYOUT=$faults/floorplan_half_core.def OUTLINE=$outline $(tcl utilization)" \
    '^  utilisation .* MISSED$'

  # the soft output's valid register moved 0.5 mm east and 0.5 mm north
  if [ "$outline" != base ]; then
    awk -v name='u_soft_fifo.m_valid$_DFF_PP0_' '$1 == "-" && $2 == name {
           for (i = 1; i < NF - 2; i++) if ($i == "PLACED" || $i == "FIXED") { $(i + 2) += 500000; $(i + 3) += 500000 } }
         { print }' "$layout" > "$faults/layout_port_register_moved.def"
    add port_registers "LAYOUT=$faults/layout_port_register_moved.def $(tcl port_registers)" \
      '^port_registers: FAIL .*\(m_valid, u_soft_fifo\.m_valid'
  fi

  # the cell that drives m_valid's pin moved 0.5 mm east and 0.5 mm north
  if [ "$outline" != base ] && [ "${PORT_PATHS:-1}" = 1 ]; then
    driver=$(awk '$1 == "-" && $2 == "m_valid" && $3 == "(" { for (i = 3; i < NF; i++) if ($i == "(" && $(i + 1) != "PIN" && $(i + 2) ~ /^[XY]$/) { print $(i + 1); exit } }' "$layout")
    awk -v name="$driver" '$1 == "-" && $2 == name {
           for (i = 1; i < NF - 2; i++) if ($i == "PLACED" || $i == "FIXED") { $(i + 2) += 500000; $(i + 3) += 500000 } }
         { print }' "$layout" > "$faults/layout_port_path_moved.def"
    add port_paths "LAYOUT=$faults/layout_port_path_moved.def $(tcl port_registers)" \
      "^port_registers: FAIL .* path cells beyond .*\\(m_valid, $driver "
  fi

  # gates renamed as hold buffers
  sed -E 's/(^|[ (])_([0-9]+)_( |$)/\1hold9\2\3/g' "$layout" > "$faults/layout_holds.def"
  add hold_buffer_share "LAYOUT=$faults/layout_holds.def $(tcl hold_buffer_share)" \
    '^  share .* MISSED$'

  # one macro clock pin cut
  pin=$(grep -m1 -oE '\( [^ ]+ clk1 \)' "$layout")
  sed "s/ $(printf '%s' "$pin" | sed 's/[][\.*^$/]/\\&/g')//" "$layout" > "$faults/layout_macro_clock_cut.def"
  add clock_report_func_ss "LAYOUT=$faults/layout_macro_clock_cut.def MODE=func $(corner ss) $(tcl clock_report)" \
    'the lane tree reaches 15 of the 16 macro clock pins'

  # release 1.3's lane tree, over 3.5 ns in shift at ss with its own extraction
  add clock_report_release_1_3 \
    "LAYOUT=$BAD_CLOCK_LAYOUT MODE=shift CORNERS=ss SPEF_SS=$BAD_CLOCK_SPEF $(tcl clock_report)" \
    '^  lane +ss .* INSERTION MISSED'

  # early paths four times faster
  # shellcheck disable=SC2086 # SDC lists its files in the order read
  cat ${SDC:-constraints/demod_lane.sdc constraints/macro_clock_pins.sdc} > "$faults/early_quarter.sdc"
  echo "set_timing_derate -early 0.25" >> "$faults/early_quarter.sdc"
  add hold_tt_func "LAYOUT=$layout MODE=func $(corner tt) SDC=$faults/early_quarter.sdc $(tcl hold_tt)" \
    'hold_tt: FAIL \(func\) worst hold slack -'
  for at in tt ff; do
    add sram_hold_margin_func_$at \
      "LAYOUT=$layout MODE=func $(corner $at) SDC=$faults/early_quarter.sdc $(tcl sram_hold_margin)" \
      "sram_hold_margin: FAIL \\(func\\) least margin .*, $at; "
  done

  # release 1.7's layout, whose lane reset asserts without a clock
  if [ "${RESET_ASSERT:-0}" = 1 ]; then
    add reset_assert "LAYOUT=$BAD_RESET_LAYOUT MODE=func CORNERS=tt SPEF_TT=$BAD_RESET_SPEF $(tcl reset_assert)" \
      '^reset_assert: FAIL \(func\) the lane reset synchroniser is cleared by rst_n without a clock'
  fi

  # one flop's scan input or enable tied low, on chain 5
  add scan_flush_cut "$python scripts/scan_flush.py $netlist --fault cut --work $faults/scan_flush_cut" \
    '^scan_flush: chain 5 is broken'
  add scan_flush_enable "$python scripts/scan_flush.py $netlist --fault enable --work $faults/scan_flush_enable" \
    '^  chain  5: FAIL'

  # one clock gate's test enable tied high
  if [ "${CAPTURE:-0}" = 1 ]; then
    add scan_capture "$python scripts/scan_flush.py $netlist --capture --fault sce --jobs 2 --work $faults/scan_capture_sce" \
      '^scan_capture: undetected u_clk_rst\.u_gate_perbin\.u_cell GATE stuck-at-[01]: SCE is 1 in capture'
  fi
fi

# checks side by side, JOBS at a time
run() {
  local name=$1 command=$2
  rm -f "$logs/$name.rc"
  bash -c "$command" > "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.rc"
}

running=0
for entry in "${checks[@]}"; do
  IFS=$'\t' read -r name command expect <<< "$entry"
  run "$name" "$command" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# verdicts
# A bad input is caught only by the check's own FAIL (exit 1) with the planted miss in its log. An
# error exit, a crash or a missing verdict is a check that did not run, never a catch.
failed=0
for entry in "${checks[@]}"; do
  IFS=$'\t' read -r name command expect <<< "$entry"
  rc=$(cat "$logs/$name.rc" 2>/dev/null || echo none)
  verdict=$(grep -E '^[a-z_]+: (PASS|FAIL|ERROR)' "$logs/$name.log" | tail -1)
  shown=${verdict:-"no verdict, last line: $(tail -1 "$logs/$name.log")"}
  if [ $bad = 0 ]; then
    if [ "$rc" != 0 ] || [[ "$verdict" != *": PASS"* ]]; then
      failed=$((failed + 1))
      [ "$rc" = 0 ] || shown="exit $rc: $shown"
    fi
  elif [ "$rc" = 0 ]; then
    failed=$((failed + 1))
    shown="PASSED A BAD INPUT: $shown"
  elif [ "$rc" != 1 ] || [[ "$verdict" != *": FAIL"* ]]; then
    failed=$((failed + 1))
    shown="DID NOT RUN (exit $rc): $shown"
  elif ! grep -Eq "$expect" "$logs/$name.log"; then
    failed=$((failed + 1))
    shown="FAILED WITHOUT THE PLANTED MISS ('$expect'): $shown"
  fi
  printf '%-26s %s\n' "$name" "$shown"
done

if [ $bad = 0 ]; then
  if [ $failed -ne 0 ]; then
    echo "measure: $failed of ${#checks[@]} checks failed (logs in $logs)"
    exit 1
  fi
  echo "measure: all ${#checks[@]} checks pass"
else
  if [ $failed -ne 0 ]; then
    echo "measure: $failed of ${#checks[@]} checks did not fail on their planted miss (logs in $logs)"
    exit 1
  fi
  echo "measure: all ${#checks[@]} checks fail on their planted miss"
fi
