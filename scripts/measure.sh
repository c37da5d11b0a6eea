#!/usr/bin/env bash
# usage: scripts/measure.sh [--bad]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=${RESULTS:-build/flow/orfs/results/sky130hd/demod_lane/base}
floorplan=${FLOORPLAN:-$results/2_floorplan.def}
layout=${LAYOUT:-$results/6_final.def}
spef=${SPEF:-$results/6_final.spef}
netlist=${NETLIST:-$results/6_final.v}
out=${OUT:-build/measure}
jobs=${JOBS:-3}
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
fi
mkdir -p "$out"

# checks as name and command
checks=()
add() {
  checks+=("$1"$'\t'"$2")
}

tcl() {
  echo "$openroad -no_init -no_splash -exit scripts/$1.tcl"
}

if [ $bad = 0 ]; then
  add utilization "LAYOUT=$floorplan $(tcl utilization)"
  add hold_buffer_share "LAYOUT=$layout $(tcl hold_buffer_share)"
  for mode in func shift; do
    add clock_report_$mode "LAYOUT=$layout SPEF=$spef MODE=$mode $(tcl clock_report)"
    add hold_tt_$mode "LAYOUT=$layout SPEF=$spef MODE=$mode $(tcl hold_tt)"
    add sram_hold_margin_$mode "LAYOUT=$layout SPEF=$spef MODE=$mode $(tcl sram_hold_margin)"
  done
  add scan_flush "$python scripts/scan_flush.py $netlist --work $out/scan_flush"
  # the capture test needs the gates of release 1.3, whose test enable is scan_en
  if [ "${CAPTURE:-0}" = 1 ]; then
    add scan_capture "$python scripts/scan_flush.py $netlist --capture --jobs 2 --work $out/scan_capture"
  fi
else
  mkdir -p "$out/bad"
  faults=$(cd "$out/bad" && pwd)
  for file in "$floorplan" "$layout" "$spef" "$netlist"; do
    if [ ! -f "$file" ]; then
      echo "measure: ERROR no $file"
      exit 2
    fi
  done

  # core cut to half height
  awk '/^ROW /{ y = $5 + 0; if (!max || y > max) max = y; rows[NR] = $0; next } { lines[NR] = $0 }
       END { for (i = 1; i <= NR; i++) if (i in rows) { split(rows[i], f, " "); if (f[5] + 0 <= max / 2) print rows[i] } else print lines[i] }' \
    "$floorplan" > "$faults/floorplan_half_core.def"
  add utilization "LAYOUT=$faults/floorplan_half_core.def $(tcl utilization)"

  # gates renamed as hold buffers
  sed -E 's/(^|[ (])_([0-9]+)_( |$)/\1hold9\2\3/g' "$layout" > "$faults/layout_holds.def"
  add hold_buffer_share "LAYOUT=$faults/layout_holds.def $(tcl hold_buffer_share)"

  # one macro clock pin cut
  pin=$(grep -m1 -oE '\( [^ ]+ clk1 \)' "$layout")
  sed "s/ $(printf '%s' "$pin" | sed 's/[][\.*^$/]/\\&/g')//" "$layout" > "$faults/layout_macro_clock_cut.def"
  add clock_report_func "LAYOUT=$faults/layout_macro_clock_cut.def SPEF=$spef MODE=func $(tcl clock_report)"

  # early paths four times faster
  cp constraints/demod_lane.sdc "$faults/early_quarter.sdc"
  echo "set_timing_derate -early 0.25" >> "$faults/early_quarter.sdc"
  add hold_tt_func "LAYOUT=$layout SPEF=$spef MODE=func SDC=$faults/early_quarter.sdc $(tcl hold_tt)"
  add sram_hold_margin_func "LAYOUT=$layout SPEF=$spef MODE=func SDC=$faults/early_quarter.sdc $(tcl sram_hold_margin)"

  # one flop's scan input or enable tied low
  add scan_flush_cut "$python scripts/scan_flush.py $netlist --fault cut --work $faults/scan_flush_cut"
  add scan_flush_enable "$python scripts/scan_flush.py $netlist --fault enable --work $faults/scan_flush_enable"

  # one clock gate's test enable tied high
  if [ "${CAPTURE:-0}" = 1 ]; then
    add scan_capture "$python scripts/scan_flush.py $netlist --capture --fault sce --jobs 2 --work $faults/scan_capture_sce"
  fi
fi

# checks side by side, JOBS at a time
run() {
  local name=$1 command=$2
  bash -c "$command" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.rc"
}

running=0
for entry in "${checks[@]}"; do
  run "${entry%%$'\t'*}" "${entry#*$'\t'}" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# verdicts
failed=0
for entry in "${checks[@]}"; do
  name=${entry%%$'\t'*}
  rc=$(cat "$out/$name.rc" 2>/dev/null || echo 2)
  verdict=$(grep -E '^[a-z_]+: (PASS|FAIL|ERROR)' "$out/$name.log" | tail -1)
  if [ -z "$verdict" ]; then
    verdict="no verdict (exit $rc): $(tail -1 "$out/$name.log")"
  fi
  if [ $bad = 0 ]; then
    [ "$rc" = 0 ] || failed=$((failed + 1))
  else
    if [ "$rc" = 0 ]; then
      failed=$((failed + 1))
      verdict="PASSED A BAD INPUT: $verdict"
    fi
  fi
  printf '%-24s %s\n' "$name" "$verdict"
done

if [ $bad = 0 ]; then
  if [ $failed -ne 0 ]; then
    echo "measure: $failed of ${#checks[@]} checks failed (logs in $out)"
    exit 1
  fi
  echo "measure: all ${#checks[@]} checks pass"
else
  if [ $failed -ne 0 ]; then
    echo "measure: $failed of ${#checks[@]} checks passed a bad input (logs in $out)"
    exit 1
  fi
  echo "measure: all ${#checks[@]} checks fail on their bad inputs"
fi
