#!/usr/bin/env bash
# The top-level testbench on a copy of the RTL, outside sign-off, for the self-tests; each argument is the plusargs
# of one run.
set -u -o pipefail
cd "$(dirname "$0")/.."

rtl=${BENCH_RTL:-rtl}
bench=${BENCH_TB:-tb/kasos_efc_tb.sv}
cases=${BENCH_CASES:-tests/cases}
work=${BENCH_BUILD:-build/bench}

fail() {
    echo "$1"
    echo "BENCH RUN FAIL"
    exit 1
}

# tools, kit models and sources
command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ $# -gt 0 ] || fail "no run given"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_io/verilog/sg13g2_io.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $cells $models; do
    [ -f "$model" ] || fail "kit model missing: $model"
done
[ -f "$bench" ] || fail "no bench $bench"
[ -d "$cases" ] || fail "no case folder $cases"
files=$(python3 -c "import json; print(' '.join('$rtl/' + f.split('/')[-1] for f in json.load(open('design.json'))['files']))") \
    || fail "cannot read design.json"
for file in $files; do
    [ -f "$file" ] || fail "RTL file missing: $file"
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# The RTL holds kit cells only in its clock gates, clock muxes and pads. Verilator leaves the delayed copies of the
# timing checks undriven, so the gate's latch would never open; the models go in without their specify blocks.
awk '/^[ \t]*specify/ { skip = 1 } !skip { print } /^[ \t]*endspecify/ { skip = 0 }' "$cells" \
    | sed -E 's/delayed_([A-Za-z0-9_]+)/\1/g' > "$work/cells.v"
grep -q 'delayed_\|specify' "$work/cells.v" && fail "the copy of $cells still has timing checks"

# BENCH_EVENTS sets the table size of the RTL, for a case folder written for it
events=
if [ -n "${BENCH_EVENTS:-}" ]; then
    [[ $BENCH_EVENTS =~ ^[0-9]+$ ]] || fail "BENCH_EVENTS is not a number: $BENCH_EVENTS"
    events=+define+BENCH_EVENTS=$BENCH_EVENTS
fi

timeout 1800 verilator --binary --timing -j ${THREADS:-2} -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps \
    +define+FUNCTIONAL $events $models "$work/cells.v" $files "$bench" --top-module kasos_efc_tb -Mdir "$work/obj" \
    > "$work/build.log" 2>&1 || fail "build failed, see $work/build.log"
[ -x "$work/obj/Vkasos_efc_tb" ] || fail "no bench binary"

status=0
index=0
for run in "$@"; do
    index=$((index + 1))
    log=$work/run_$index.log
    timeout 600 "$work/obj/Vkasos_efc_tb" $run +cases=$cases > "$log" 2>&1
    if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
        echo "run $index ($run): BENCH PASS"
    else
        echo "run $index ($run): failed, see $log"
        grep '^BENCH FAIL' "$log"
        status=1
    fi
done
[ $status -eq 0 ] || { echo "BENCH RUN FAIL"; exit 1; }
echo "BENCH RUN PASS"
