set -u
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root" || exit 1
passed=0
failed=0

# record STATUS NAME
record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2"
  fi
}

# step NAME LOG COMMAND...
step() {
  local name=$1
  local log=$2
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  record "$status" "$name"
  if [ "$status" -ne 0 ]; then
    tail -n 15 "$log"
  fi
  return "$status"
}

# build DIR TOP LOG SIMULATOR_ARGS...
build() {
  local dir=$1
  local top=$2
  local log=$3
  shift 3
  mkdir -p "$dir"
  verilator --binary --timing -Wno-fatal -Itests/unit --top-module "$top" -Mdir "$dir" -o "$top" \
      "$@" > "$log" 2>&1
}

# run_bench LOG PATTERN BINARY ARGS...
# a run passes only when it exits with 0 and prints a line that matches PATTERN
run_bench() {
  local log=$1
  local pattern=$2
  shift 2
  local status=0
  timeout 600 "$@" > "$log" 2>&1 || status=$?
  [ "$status" -eq 0 ] && grep -q -E "$pattern" "$log"
}

# summary, the closing count and the status
summary() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
