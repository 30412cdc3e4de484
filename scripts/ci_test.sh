#!/usr/bin/env bash
# The test command: the function checks (lock, design, bench, coverage and mutants at 120.24 MHz; lock, design and
# bench at 160.32 MHz), the flow through placement, the TopMetal2 wide-line rule on the placed layout, the early
# sign-off run of each grade on the one placed database, the uplink proof, the long overflow cases, the lost-answer
# case with a table of 20 events and the project's own checks. Every step runs; the run fails if any step fails.
set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
passed=0
failed=0
failures=""

# Each run of these cases simulates over 20 ms, too long for sign-off's bench runs, so they run here, one grade beside
# the other.
long_cases() {
    local status=0
    BENCH_BUILD=build/bench_long BENCH_CASES=tests/cases scripts/run_bench.sh \
        "+test=overflowlong" "+test=overflowstep" &
    local nominal=$!
    BENCH_BUILD=build/bench_long_160 BENCH_CASES=tests/cases_160 scripts/run_bench.sh \
        "+test=overflowlong +period_ns=6.2375" "+test=overflowstep +period_ns=6.2375" &
    local fast=$!
    wait $nominal || status=1
    wait $fast || status=1
    return $status
}

# The lost-answer cases run in sign-off's bench at both grades with the design's table of 12 events; here they run
# from their own folder on the RTL built with a table of 20.
lost_cases() {
    BENCH_BUILD=build/bench_lost_20 BENCH_EVENTS=20 BENCH_CASES=tests/cases_events20 scripts/run_bench.sh \
        "+test=overflowlost" "+test=lostclose" "+test=lostcount"
}

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$(date +%s)
    if "$@"; then
        echo "=== $name passed ($(( $(date +%s) - start )) s)"
        passed=$((passed + 1))
    else
        echo "=== $name FAILED ($(( $(date +%s) - start )) s)"
        failed=$((failed + 1))
        failures="$failures $name"
    fi
}

step signoff_function signoff run signoff/kasos_efc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
step signoff_function_160 signoff run signoff/kasos_efc_160.toml --only lock,design,bench -j 8 --out build/signoff/ci_function_160
step flow make ci-flow
step spares env STAGE=3_place make --no-print-directory check-spares
step topmetal2 env TM2_STAGE=3_place scripts/check_topmetal2.sh
step signoff_early signoff run signoff/kasos_efc.toml --early build/kasos_efc/3_place.odb -j 8 --out build/signoff/ci_early
step signoff_early_160 signoff run signoff/kasos_efc_160.toml --early build/kasos_efc/3_place.odb -j 8 --out build/signoff/ci_early_160
step controllers scripts/check_controllers.sh
step reset_x scripts/check_reset_x.sh
step uplink_proof make --no-print-directory uplink-proof
step random_start scripts/check_random_start.sh
step cases scripts/gen_cases.sh
step long_cases long_cases
step lost_cases lost_cases
step selftest env SELFTEST_SIMULATIONS=0 scripts/selftest.sh

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
