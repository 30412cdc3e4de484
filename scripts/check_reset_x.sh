#!/usr/bin/env bash
# Four-state simulation in Icarus: no output and no clock or gate control is unknown after rst_n,
# and one event still passes every lane.
set -u -o pipefail
cd "$(dirname "$0")/.."

rtl=${RESET_X_RTL:-rtl}
build=${RESET_X_BUILD:-build/reset_x}

fail() {
    echo "$1"
    echo "RESET_X FAIL"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_io/verilog/sg13g2_io.v"
for model in $models; do
    [ -f "$model" ] || fail "kit model missing: $model"
done
files=$(python3 -c "import json; print(' '.join('$rtl/' + f.split('/')[-1] for f in json.load(open('design.json'))['files']))") \
    || fail "cannot read design.json"

rm -rf "$build"
mkdir -p "$build"
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$build/reset_x.vvp" $models $files tests/reset_x/reset_x_tb.sv \
    > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log"
timeout 600 vvp -n "$build/reset_x.vvp" > "$build/run.log" 2>&1 || fail "simulation failed, see $build/run.log"
grep "^FAIL" "$build/run.log" | head -5
if grep -q "^RESET_X PASS" "$build/run.log" && ! grep -q "^FAIL\|RESET_X FAIL" "$build/run.log"; then
    echo "RESET_X PASS"
else
    echo "RESET_X FAIL"
    exit 1
fi
