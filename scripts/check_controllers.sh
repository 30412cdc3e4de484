#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."

build=${CONTROLLER_BUILD:-build/controllers}
captures=300

# seeds, fixed unless CONTROLLER_SEEDS gives a list or "random"
seeds=${CONTROLLER_SEEDS:-1 2 3 4 5 6}
if [ "$seeds" = random ]; then
    seeds=$(for k in 1 2 3 4 5 6; do echo $(( $(od -An -N4 -tu4 /dev/urandom) % 1000000 + 1 )); done | xargs)
fi
for seed in $seeds; do
    [[ $seed =~ ^[1-9][0-9]*$ ]] || { echo "seed '$seed' is not a positive number"; echo "CONTROLLERS FAIL"; exit 1; }
done
echo "seeds: $seeds"

# controller A's period, both clk_core grades unless CONTROLLER_PERIODS gives a list
periods=${CONTROLLER_PERIODS:-8.3167 6.2375}
[ -n "$(echo $periods)" ] || { echo "no core period given"; echo "CONTROLLERS FAIL"; exit 1; }
for period in $periods; do
    if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || ! awk -v period=$period 'BEGIN { exit !(period > 0 && period <= 9.8) }'; then
        echo "core period '$period' is not a number above 0 and at most 9.8 ns"
        echo "CONTROLLERS FAIL"
        exit 1
    fi
done
echo "core periods (ns): $periods"
rtl=${CONTROLLER_RTL:-rtl}
sources="$rtl/clock_gate.sv $rtl/clock_mux.sv $rtl/synchronizer.sv $rtl/reset_synchronizer.sv $rtl/clock_controller.sv"

fail() {
    echo "$1"
    if [ $# -gt 1 ]; then
        grep -m 3 '%Error' "$2"
    fi
    echo "CONTROLLERS FAIL"
    exit 1
}

# tools and kit models
command -v verilator > /dev/null || fail "verilator not found"
verilator --version | grep -q '^Verilator 5\.' || fail "Verilator 5 required, found: $(verilator --version)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
[ -f "$cells/sg13g2_stdcell.v" ] && [ -f "$cells/sg13g2_udp.v" ] || fail "kit cell models missing in $cells"
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"
printf '`verilator_config\nlint_off -file "%s/*"\n' "$cells" > "$build/kit.vlt"

# lint
for top in clock_controller reset_synchronizer; do
    timeout 300 verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$build/kit.vlt" $models $sources \
        --top-module $top > "$build/lint_$top.log" 2>&1 \
        || fail "lint of $top failed, see $build/lint_$top.log" "$build/lint_$top.log"
done

# build
timeout 900 verilator --binary --timing -j 2 -Wno-SPECIFYIGN -Wno-ZERODLY --timescale 1ns/1ps "$build/kit.vlt" \
    $models $sources tb/clock_controller_tb.sv --top-module clock_controller_tb -Mdir "$build/obj" \
    > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log" "$build/build.log"
bench=$build/obj/Vclock_controller_tb
[ -x "$bench" ] || fail "no bench binary"

# runs, one section for each core period
status=0
for period in $periods; do
    echo
    echo "core period $period ns"
    period_status=0
    rows=""
    orders=""
    for seed in $seeds; do
        log=$build/period_${period}_seed_$seed.log
        timeout 60 "$bench" +seed=$seed +core_period_ns=$period > "$log" 2>&1
        code=$?
        if [ $code -ne 0 ]; then
            echo "seed $seed: bench exited with $code, see $log"
            period_status=1
        fi
        if [ "$(grep -c '^BENCH PASS$' "$log")" -ne 1 ] || grep -q -e '^BENCH FAIL' -e '^ERROR' "$log"; then
            echo "seed $seed: bench did not pass, see $log"
            grep -m 4 -e '^ERROR' -e '^BENCH FAIL' "$log"
            period_status=1
        fi
        if [ "$(grep -c '^RESULT ' "$log")" -ne 2 ]; then
            echo "seed $seed: expected two RESULT lines, see $log"
            period_status=1
        fi
        if [ "$(grep -c '^ORDER ' "$log")" -ne 1 ]; then
            echo "seed $seed: expected one ORDER line, see $log"
            period_status=1
        fi
        rows+=$(grep '^RESULT ' "$log")$'\n'
        orders+=$(grep '^ORDER ' "$log")$'\n'
    done

    # table and figure checks
    fields="controller seed period_ns captures pulses_min pulses_max narrowest_ns half_ns narrowest_scan_ns shift_passed
        shift_expected shift_functional stray functional_passed functional_expected functional_mismatch phase_bins
        shift_capture_switches shift_capture_high_ns shift_capture_scan_high_ns shift_capture_low_ns capture_shift_switches
        capture_shift_high_ns capture_shift_scan_high_ns capture_shift_low_ns scan_half_ns errors"
    table=$(printf '%s' "$rows" | awk -v captures=$captures -v core_period=$period -v fields="$fields" '
        function row(a, b, c, d, e, f, g, h, i, j, k) {
            printf "%-4s %-4s %-9s %-8s %-8s %-18s %-9s %-11s %-11s %-7s %s\n", a, b, c, d, e, f, g, h, i, j, k
        }
        function figure(name, measured, limit, ok) {
            printf "%-4s %-28s %-18s %-22s %s\n", controller, name, measured, limit, ok ? "ok" : "FAIL"
            if (!ok) bad = 1
        }
        function narrower(a, b) {
            return (b == "" || a + 0 < b + 0) ? a : b
        }
        function at_least(width, limit) {
            return width != "" && width + 0.002 >= limit && width + 0 < 1.0e8
        }
        BEGIN {
            bad = 0
            split(fields, keys, " ")
            row("ctrl", "seed", "period_ns", "captures", "pulses", "narrowest_ns/half", "scan_ns", "shift", "functional", "phases", "result")
        }
        /^RESULT / {
            delete f
            for (i = 2; i <= NF; i++) {
                split($i, kv, "=")
                f[kv[1]] = kv[2]
            }
            ok = 1
            for (k in keys) {
                if (!(keys[k] in f)) {
                    print "missing field " keys[k] " in: " $0
                    ok = 0
                }
            }
            if (f["controller"] == "A" && (f["period_ns"] - core_period > 0.0001 || core_period - f["period_ns"] > 0.0001)) {
                print "controller A ran at " f["period_ns"] " ns, not " core_period " ns, in: " $0
                ok = 0
            }
            if (f["half_ns"] - f["period_ns"] / 2 > 0.0006 || f["period_ns"] / 2 - f["half_ns"] > 0.0006) ok = 0
            if (f["captures"] + 0 != captures || f["pulses_min"] + 0 != 2 || f["pulses_max"] + 0 != 2) ok = 0
            if (f["narrowest_ns"] + 0.002 < f["half_ns"] || f["narrowest_scan_ns"] + 0.002 < f["scan_half_ns"]) ok = 0
            if (f["shift_passed"] + 0 != f["shift_expected"] + 0 || f["shift_expected"] + 0 == 0) ok = 0
            if (f["shift_functional"] + 0 != 0 || f["stray"] + 0 != 0 || f["errors"] + 0 != 0) ok = 0
            if (f["functional_passed"] + 0 != f["functional_expected"] + 0 || f["functional_expected"] + 0 == 0 || f["functional_mismatch"] + 0 != 0) ok = 0
            split(f["phase_bins"], bins, "/")
            if (bins[2] == "" || bins[1] + 0 != bins[2] + 0) ok = 0
            if (!ok) bad = 1
            row(f["controller"], f["seed"], f["period_ns"], f["captures"], f["pulses_min"] ".." f["pulses_max"], f["narrowest_ns"] "/" f["half_ns"], f["narrowest_scan_ns"], f["shift_passed"] "/" f["shift_expected"], f["functional_passed"] "/" f["functional_expected"], f["phase_bins"], ok ? "ok" : "FAIL")
            rows++

            # totals over the seeds
            c = f["controller"]
            if (!(c in runs)) {
                order[++controllers] = c
                pulses_min[c] = 1000
                half[c] = f["half_ns"]
                scan_half[c] = f["scan_half_ns"]
            }
            runs[c]++
            captures_run[c] += f["captures"]
            if (f["pulses_min"] + 0 < pulses_min[c]) pulses_min[c] = f["pulses_min"] + 0
            if (f["pulses_max"] + 0 > pulses_max[c]) pulses_max[c] = f["pulses_max"] + 0
            shift_functional[c] += f["shift_functional"]
            n = split("shift_capture_high_ns shift_capture_scan_high_ns shift_capture_low_ns capture_shift_high_ns capture_shift_scan_high_ns capture_shift_low_ns", names, " ")
            for (i = 1; i <= n; i++) {
                narrowest[c, names[i]] = narrower(f[names[i]], narrowest[c, names[i]])
            }
        }
        END {
            if (rows == 0) bad = 1
            print ""
            printf "%-4s %-28s %-18s %-22s %s\n", "ctrl", "figure, all seeds", "measured", "limit", "result"
            for (i = 1; i <= controllers; i++) {
                controller = order[i]
                figure("captures run", captures_run[controller], captures " a seed", captures_run[controller] == captures * runs[controller])
                figure("pulses per capture", pulses_min[controller] ".." pulses_max[controller], "2..2", pulses_min[controller] == 2 && pulses_max[controller] == 2)
                figure("functional pulses in shift", shift_functional[controller], "0", shift_functional[controller] == 0)
                for (s = 0; s < 2; s++) {
                    kind = s == 0 ? "shift_capture" : "capture_shift"
                    name = s == 0 ? "shift to capture" : "capture to shift"
                    functional = narrowest[controller, kind "_high_ns"]
                    scan = narrowest[controller, kind "_scan_high_ns"]
                    low = narrowest[controller, kind "_low_ns"]
                    figure(name ", high", functional "/" scan, half[controller] "/" scan_half[controller], \
                        at_least(functional, half[controller]) && at_least(scan, scan_half[controller]))
                    figure(name ", low", low, scan_half[controller], at_least(low, scan_half[controller]))
                }
            }
            exit bad
        }')
    table_status=$?
    echo "$table" | head -n 1
    echo "$table" | sed -n '2,/^$/p' | sed '$d' | sort -s -k1,1
    echo
    echo "$table" | sed -n '/^$/,$p' | sed 1d
    [ $table_status -eq 0 ] || period_status=1

    # window order: controller B after controller A, the scan_clk capture pulse after B
    order=$(printf '%s' "$orders" | awk -v captures=$captures '
        /^ORDER / {
            delete f
            for (i = 2; i <= NF; i++) {
                split($i, kv, "=")
                f[kv[1]] = kv[2]
            }
            runs++
            if (f["checks"] + 0 != captures || f["scan_checks"] + 0 == 0 || f["errors"] == "" || f["errors"] + 0 != 0) bad = 1
            if (f["gap_min_ns"] == "" || f["gap_min_ns"] + 0 <= f["gap_limit_ns"] + 0) bad = 1
            if (f["scan_gap_min_ns"] == "" || f["scan_gap_min_ns"] + 0 <= f["scan_limit_ns"] + 0) bad = 1
            if (gap == "" || f["gap_min_ns"] + 0 < gap + 0) gap = f["gap_min_ns"]
            if (scan == "" || f["scan_gap_min_ns"] + 0 < scan + 0) scan = f["scan_gap_min_ns"]
            gap_limit = f["gap_limit_ns"]
            scan_limit = f["scan_limit_ns"]
            checks += f["checks"]
            errors += f["errors"]
        }
        END {
            if (runs == 0) bad = 1
            printf "%-4s %-28s %-18s %-22s %s\n", "B", "after A, ns", gap, "> " gap_limit, (gap != "" && gap + 0 > gap_limit + 0) ? "ok" : "FAIL"
            printf "%-4s %-28s %-18s %-22s %s\n", "B", "scan_clk pulse after B, ns", scan, "> " scan_limit, (scan != "" && scan + 0 > scan_limit + 0) ? "ok" : "FAIL"
            printf "%-4s %-28s %-18s %-22s %s\n", "B", "order errors", errors + 0, "0 in " checks " captures", errors + 0 == 0 ? "ok" : "FAIL"
            exit bad
        }')
    order_status=$?
    echo "$order"
    [ $order_status -eq 0 ] || period_status=1
    [ "$(printf '%s' "$rows" | grep -c '^RESULT ')" -eq $((2 * $(echo $seeds | wc -w))) ] || period_status=1

    if [ $period_status -ne 0 ]; then
        echo "core period $period ns: FAIL"
        status=1
    else
        echo "core period $period ns: pass"
    fi
done

if [ $status -ne 0 ]; then
    echo "CONTROLLERS FAIL"
    exit 1
fi
echo "CONTROLLERS PASS"
