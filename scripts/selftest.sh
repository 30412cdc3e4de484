#!/usr/bin/env bash
# Each of the project's own checks is run once on a bad input and must fail there.
set -u -o pipefail
cd "$(dirname "$0")/.."

work=build/selftest
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL  $name: the check passed on a bad input"
        failed=$((failed + 1))
    elif grep -q -- "$pattern" "$work/$name.log"; then
        echo "PASS  $name: failed as it should ($(grep -m1 -- "$pattern" "$work/$name.log"))"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: failed without saying '$pattern', see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# floorplan check on a database with one SRAM turned over
good=${BUILD_DIR:-build/kasos_efc}/3_place.odb
if [ -f "$good" ]; then
    GOOD_DB=$good BAD_DB=$work/rotated.odb openroad -no_init -exit tests/faults/rotate_sram.tcl > "$work/rotate.log" 2>&1
    if ! grep -q "^turning" "$work/rotate.log" || [ ! -f "$work/rotated.odb" ]; then
        echo "FAIL  check_floorplan: the fault could not be planted, see $work/rotate.log"
        failed=$((failed + 1))
    else
    expect_failure check_floorplan "FAIL  macro orientation" \
        env PLACE_DB=$work/rotated.odb openroad -no_init -exit scripts/check_floorplan.tcl
    fi
else
    echo "FAIL  check_floorplan: no placed database at $good"
    failed=$((failed + 1))
fi

# controller bench on a controller whose pulse window never closes
mkdir -p "$work/rtl"
cp rtl/clock_gate.sv rtl/clock_mux.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv "$work/rtl/"
# deliberate test bug: the window's second cycle never comes
sed 's/window_second <= window_open;/window_second <= 1'"'"'b0;/' rtl/clock_controller.sv > "$work/rtl/clock_controller.sv"
if cmp -s rtl/clock_controller.sv "$work/rtl/clock_controller.sv"; then
    echo "FAIL  check_controllers: the fault could not be planted"
    failed=$((failed + 1))
else
    expect_failure check_controllers "CONTROLLERS FAIL" \
        env CONTROLLER_RTL=$work/rtl CONTROLLER_BUILD=$work/controllers scripts/check_controllers.sh
fi

# four-state check on a framer whose slot counter is never reset
mkdir -p "$work/rtl_x"
cp rtl/*.sv "$work/rtl_x/"
# deliberate test bug: the slot counter keeps its power-up value
sed -i 's/      slot <= 6'"'"'d0;/      slot <= slot;/' "$work/rtl_x/framer.sv"
if cmp -s rtl/framer.sv "$work/rtl_x/framer.sv"; then
    echo "FAIL  check_reset_x: the fault could not be planted"
    failed=$((failed + 1))
else
    expect_failure check_reset_x "RESET_X FAIL" \
        env RESET_X_RTL=$work/rtl_x RESET_X_BUILD=$work/reset_x scripts/check_reset_x.sh
fi

# case check against a case file with one record changed
cp -r tests/cases "$work/cases"
sed -i '3s/^1/7/' "$work/cases/idle.hex"
if cmp -s tests/cases/idle.hex "$work/cases/idle.hex"; then
    echo "FAIL  gen_cases: the fault could not be planted"
    failed=$((failed + 1))
else
    expect_failure gen_cases "differs from the model" env CASES_DIR=$work/cases scripts/gen_cases.sh
fi

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
