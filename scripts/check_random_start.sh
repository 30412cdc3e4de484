#!/usr/bin/env bash
# The top-level testbench from random register starts in Verilator: every run of design.json, or the runs given as
# arguments, once for each seed of RANDOM_START_SEEDS.
set -u -o pipefail
cd "$(dirname "$0")/.."

rtl=${RANDOM_START_RTL:-rtl}
work=${RANDOM_START_BUILD:-build/random_start}
seeds=${RANDOM_START_SEEDS:-1 2 3 4 5 6 7 8}
threads=${THREADS:-4}

fail() {
    echo "$1"
    echo "RANDOM_START FAIL"
    exit 1
}

[ -n "$seeds" ] || fail "no seeds given"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# runs and period
if [ $# -gt 0 ]; then
    printf '%s\n' "$@" > "$work/runs.txt"
else
    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$work/runs.txt" \
        || fail "cannot read the runs of design.json"
fi
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") \
    || fail "cannot read the clk_core period of design.json"
[ -s "$work/runs.txt" ] || fail "no runs"

# The bench holds rst_n low from time zero, and Verilator acts on an asynchronous reset only at its falling edge, so
# a register whose clock is stopped in reset would keep its random start, which silicon clears. The copy of the bench
# therefore holds every asynchronous reset net of the chip high for 0.4 ns at time zero and then lets it go.
resets="dut.rst_n_p2c dut.core_reset_n dut.bc_reset_n dut.serial_reset_n dut.lane_reset_n dut.u_spi_port.transfer_reset_n"
for lane in 0 1 2 3 4 5 6 7 8 9; do
    resets="$resets dut.gen_lane[$lane].lane_reset_request_n"
done
{
    echo "  initial begin"
    for net in $resets; do echo "    force $net = '1;"; done
    echo "    #0.4;"
    for net in $resets; do echo "    release $net;"; done
    echo "  end"
    echo
} > "$work/reset_edges.sv"
awk -v block="$work/reset_edges.sv" '
    /^  \/\/ errors$/ && !done { while ((getline line < block) > 0) print line; done = 1 }
    { print }
    END { exit !done }' tb/kasos_efc_tb.sv > "$work/kasos_efc_tb.sv" || fail "no place for the reset edges in the bench"

# build
BENCH_RTL=$rtl BENCH_TB=$work/kasos_efc_tb.sv BENCH_BUILD=$work/bench THREADS=$threads \
    scripts/run_bench.sh "+test=registers +period_ns=$period" > "$work/build.log" 2>&1
binary=$work/bench/obj/Vkasos_efc_tb
[ -x "$binary" ] || fail "bench build failed, see $work/build.log and $work/bench/build.log"

# runs
jobs=$work/jobs.txt
: > "$jobs"
for seed in $seeds; do
    index=0
    while IFS= read -r run; do
        index=$((index + 1))
        echo "$seed $index $run" >> "$jobs"
    done < "$work/runs.txt"
done
while read -r seed index run; do
    echo "timeout 600 $binary $run +cases=tests/cases +period_ns=$period +verilator+rand+reset+2 +verilator+seed+$seed \
> $work/seed${seed}_run$index.log 2>&1"
done < "$jobs" | xargs -P "$threads" -I{} sh -c "{}"

# results
failures=0
total=0
while read -r seed index run; do
    total=$((total + 1))
    log=$work/seed${seed}_run$index.log
    if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
        failures=$((failures + 1))
        first=$(grep -m1 '^BENCH FAIL' "$log" || tail -1 "$log")
        echo "seed $seed, run $index ($run): $first"
    fi
done < "$jobs"
echo "$((total - failures)) of $total runs passed from random starts (seeds $seeds)"
[ "$failures" -eq 0 ] || { echo "RANDOM_START FAIL"; exit 1; }
echo "RANDOM_START PASS"
