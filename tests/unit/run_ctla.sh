#!/bin/sh
# Builds and runs the unit tests of intake and lane_seq in the simulator, under build/ctla/unit
# (or the folder given in OUT). Each test runs once as written and once with +break=1, which must
# fail: a check that cannot fail proves nothing. Exits non-zero if a test fails or a broken run
# passes.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ctla/unit}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"
status=0

build() {
    name=$1
    shift
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module "${name}_tb" -Mdir "$out/$name" -o "${name}_tb" "$@" \
        > "$out/$name.build.log" 2>&1
}

run() {
    name=$1
    shift
    log=$out/$name$(echo "$*" | tr -c 'a-z0-9=\n' '_').log
    if ! "$out/$name/${name}_tb" "$@" > "$log" 2>&1; then
        return 1
    fi
    grep -q "${name}_tb PASS" "$log"
}

check() {
    name=$1
    shift
    if ! build "$name" "$@"; then
        echo "FAIL $name: build, see $out/$name.build.log"
        status=1
        return
    fi
    if run "$name"; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        status=1
    fi
    if run "$name" +break=1; then
        echo "FAIL $name: the run with +break=1 passed"
        status=1
    else
        echo "PASS $name: the run with +break=1 fails as it must"
    fi
}

cd "$root" || exit 1
check intake tests/unit/intake_tb.sv rtl/intake.sv rtl/sram_512x32.sv \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
check lane_seq tests/unit/lane_seq_tb.sv rtl/lane_seq.sv
exit $status
