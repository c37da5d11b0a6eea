#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/mutant_bench}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# mutant, the bench that must fail on it, and the assertion that must report it
cases=(
  "lane_seq_derot_enable top u_lane_seq.a_enables_fall_after_reset"
  "soft_fifo_rd_sync_stage top u_soft_fifo.a_free_within_depth"
  "u_sym_port0_select top u_sym.g_gate0.a_"
  "intake_read_select_reset top u_intake_buf.g_gate1.a_idle_in_reset"
)
if [ $# -gt 0 ]; then
  wanted=" $* "
  kept=()
  for entry in "${cases[@]}"; do
    [[ "$wanted" == *" ${entry%% *} "* ]] && kept+=("$entry")
  done
  cases=("${kept[@]}")
fi

# one copy of the sources for each mutant, side by side
run_case() {
  local name=$1 bench=$2 label=$3
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/tree"
  tar cf - rtl tb tests model design.json | tar xf - -C "$dir/tree"
  if ! patch -s -p1 -d "$dir/tree" < "tb/mutant_proofs/$name.patch" > "$dir/patch.log" 2>&1; then
    echo "ERROR $name: the patch does not apply (see $dir/patch.log)" > "$dir/verdict"
    return
  fi

  local logs
  if [ "$bench" = top ]; then
    (cd "$dir/tree" && OUT="$dir/bench" JOBS=3 bash tb/run_bench.sh > "$dir/run.log" 2>&1)
    logs=("$dir"/bench/run.*.log)
  else
    (cd "$dir/tree" && OUT="$dir/unit" bash tests/unit/run_ctla.sh > "$dir/run.log" 2>&1)
    logs=("$dir/unit/$bench.log")
  fi

  local hits
  hits=$(grep -l "Assertion failed in [^:]*\.$label" "${logs[@]}" 2>/dev/null | wc -l)
  if [ "$hits" -gt 0 ]; then
    echo "CAUGHT $name: $hits run(s) report $label" > "$dir/verdict"
    grep -h -m1 "Assertion failed in [^:]*\.$label" "${logs[@]}" | head -1 >> "$dir/verdict"
  else
    echo "MISSED $name: no run reports $label (see $dir/run.log)" > "$dir/verdict"
  fi
}

for entry in "${cases[@]}"; do
  run_case $entry &
done
wait

failed=0
for entry in "${cases[@]}"; do
  name=${entry%% *}
  if [ -f "$out/$name/verdict" ]; then
    cat "$out/$name/verdict"
    grep -q '^CAUGHT' "$out/$name/verdict" || failed=1
  else
    echo "ERROR $name: no verdict"
    failed=1
  fi
done
exit $failed
