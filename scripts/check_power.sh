#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

export BUILD_DIR=${BUILD_DIR:-build/kasos_efc}
work=${POWER_BUILD:-build/power}
grades=${POWER_GRADES:-160 120}
limit_pct=15
runs="idle workload"

# bench settings and full-load goal of each grade, as the sign-off levels give them ([power] and [[goal]])
declare -A cases=([120]=tests/cases [160]=tests/cases_160)
declare -A periods=([120]=8.3167 [160]=6.2375)
declare -A goals=([120]=20.0 [160]=26.7)

fail() {
    echo "$1"
    echo "POWER FAIL"
    exit 1
}

# tools and kit models
for tool in openroad verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
verilator --version | grep -q '^Verilator 5\.' || fail "Verilator 5 required, found: $(verilator --version)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_io/verilog/sg13g2_io.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $cells $models; do
    [ -f "$model" ] || fail "kit model missing: $model"
done
[ -n "$(echo $grades)" ] || fail "no speed grade given"
for grade in $grades; do
    [ -n "${periods[$grade]:-}" ] || fail "unknown speed grade '$grade', expected 120 or 160"
    for run in $runs; do
        [ -f ${cases[$grade]}/$run.hex ] || fail "no case ${cases[$grade]}/$run.hex"
    done
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# netlist of the newest database
NETLIST=$work/netlist.v OLDEST_STAGE=3_place openroad -no_init -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
    || fail "$(grep -m1 '^cannot' "$work/netlist.log" || echo "cannot write the netlist, see $work/netlist.log")"
grep '^database ' "$work/netlist.log" || fail "no netlist written, see $work/netlist.log"
stage=$(awk '/^stage /{print $2}' "$work/netlist.log")

# Verilator leaves the delayed copies of $recrem undriven, which holds every flop of the kit's models in reset, so a
# copy of the models without their specify blocks takes each input directly. With zero delays a bit then runs
# through a flop whose clock arrives some deltas later behind the tree, and the workload fails, so every flop and
# latch output gets 50 ps. Clock cells keep zero delay.
awk '/^[ \t]*specify/ { skip = 1 } !skip { print } /^[ \t]*endspecify/ { skip = 0 }' "$cells" \
    | sed -E -e 's/delayed_([A-Za-z0-9_]+)/\1/g' -e 's/^\tbuf \(Q, int_fwire_IQ\);/\tbuf #0.05 (Q, int_fwire_IQ);/' \
        -e 's/^\tnot \(int_fwire_IQN, int_fwire_IQ\);/\tnot #0.05 (int_fwire_IQN, int_fwire_IQ);/' > "$work/cells.v"
grep -q 'delayed_\|specify' "$work/cells.v" && fail "the copy of $cells still has timing checks"
[ "$(grep -c '#0.05' "$work/cells.v")" -gt 0 ] || fail "no flop output found in $cells"

# Bench on the netlist. The power tool reads activity by cell pin, so the cells' port lines are traced and nothing
# else of the models. Verilator stops with an internal error when it traces the bench's own variables, so tracing
# is also off in the bench file outside the lines of the dut instance.
read first last < <(awk '/^ *kasos_efc dut *\(/ { first = NR } first && !last && /\);/ { last = NR } END { print first + 0, last + 0 }' \
    tb/kasos_efc_tb.sv)
[ "$first" -gt 1 ] && [ "$last" -gt "$first" ] || fail "no dut instance found in tb/kasos_efc_tb.sv"
{
    printf '`verilator_config\n'
    printf 'lint_off -file "%s/*"\nlint_off -file "%s/*"\n' "$kit" "$work"
    printf 'tracing_off -file "%s/*"\ntracing_off -file "%s"\n' "$kit" "$work/cells.v"
    awk '/^[ \t]*(input|output)[ \t]/ { printf "tracing_on -file \"%s\" -lines %d\n", FILENAME, FNR }' "$work/cells.v"
    printf 'tracing_off -file "tb/kasos_efc_tb.sv" -lines 1-%d\n' $((first - 1))
    printf 'tracing_off -file "tb/kasos_efc_tb.sv" -lines %d-1000000\n' $((last + 1))
} > "$work/trace.vlt"
timeout 3600 verilator --binary --timing --trace --trace-underscore -j ${THREADS:-3} -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps \
    +define+FUNCTIONAL "$work/trace.vlt" $models "$work/cells.v" "$work/netlist.v" tb/kasos_efc_tb.sv \
    tests/power/power_bench.sv --top-module power_bench -Mdir "$work/obj" > "$work/build.log" 2>&1 \
    || fail "build failed, see $work/build.log"
bench=$work/obj/Vpower_bench
[ -x "$bench" ] || fail "no bench binary"

# every run of every grade at once, each in its grade's folder
declare -A run_grade bench_status
for grade in $grades; do
    mkdir -p "$work/$grade"
    # both grades share the netlist, which the clock power table of each grade's folder reads
    ln -sf ../netlist.v "$work/$grade/netlist.v"
    bench_status[$grade]=0
    for run in $runs; do
        timeout 3600 "$bench" +test=$run +cases=${cases[$grade]} +period_ns=${periods[$grade]} \
            +vcd="$work/$grade/${run}_run.vcd" > "$work/$grade/$run.log" 2>&1 &
        run_grade[$!]=$grade
    done
done
for pid in "${!run_grade[@]}"; do
    wait $pid || bench_status[${run_grade[$pid]}]=1
done

# activity windows: the workload's from the bench, idle from 5 us after reset to the first SPI access
figure() {
    awk -v key="$2" '($1 == "FIGURE" || $1 == "WINDOW") && $2 == key { value = $3 } END { if (value == "") exit 1; print value }' "$1"
}
declare -A idle_window workload_window
for grade in $grades; do
    folder=$work/$grade
    for run in $runs; do
        if ! grep -q '^BENCH PASS' "$folder/$run.log" || grep -q '^BENCH FAIL' "$folder/$run.log"; then
            echo "$run run at speed grade $grade on the netlist did not pass, see $folder/$run.log"
            grep -m 4 '^BENCH FAIL' "$folder/$run.log"
            bench_status[$grade]=1
        fi
    done
    idle_from=$(figure "$folder/idle.log" idle_from_ns) || fail "no idle window in $folder/idle.log"
    idle_to=$(figure "$folder/idle.log" idle_to_ns || figure "$folder/idle.log" run_end_ns) \
        || fail "no idle window end in $folder/idle.log"
    workload_from=$(figure "$folder/workload.log" workload_from_ns) || fail "no FIGURE workload_from_ns in $folder/workload.log"
    workload_to=$(figure "$folder/workload.log" workload_to_ns) || fail "no FIGURE workload_to_ns in $folder/workload.log"
    idle_window[$grade]="$idle_from to $idle_to ns"
    workload_window[$grade]="$workload_from to $workload_to ns"
    python3 scripts/vcd_window.py "$folder/idle_run.vcd" "$idle_from" "$idle_to" "$folder/idle.vcd" \
        || fail "cannot cut the idle window at speed grade $grade"
    python3 scripts/vcd_window.py "$folder/workload_run.vcd" "$workload_from" "$workload_to" "$folder/workload.vcd" \
        || fail "cannot cut the workload window at speed grade $grade"
    rm -f "$folder/idle_run.vcd" "$folder/workload_run.vcd"
done

# power at the typical corner, one session a run, with the grade's constraints
for grade in $grades; do
    for run in $runs; do
        log=$work/$grade/${run}_power.log
        GRADE=$grade STAGE=$stage LABEL=$run VCD=$work/$grade/$run.vcd VCD_SCOPE=power_bench/bench/dut openroad -no_init -exit \
            scripts/measure_power.tcl > "$log" 2>&1 \
            || fail "$(grep -m1 '^cannot' "$log" || echo "power of the $run run at speed grade $grade failed, see $log")"
        grep -q "^POWER $run " "$log" || fail "no power figure in $log"
        grep -q "^BRANCH $run  *total " "$log" || fail "no branch listing in $log"
        grep -q "^UNIT $run  *total " "$log" || fail "no unit listing in $log"
    done
done

result=0
for grade in $grades; do
    folder=$work/$grade
    grep -h '^database ' "$folder/idle_power.log"
    echo "speed grade $grade: clk_core ${periods[$grade]} ns, cases ${cases[$grade]}"
    awk -v limit=$limit_pct -v goal=${goals[$grade]} -v idle_window="${idle_window[$grade]}" \
        -v workload_window="${workload_window[$grade]}" -v bench_status=${bench_status[$grade]} '
        /^POWER / {
            for (i = 3; i <= NF; i++) {
                split($i, kv, "=")
                value[$2, kv[1]] = kv[2]
            }
            seen[$2] = 1
        }
        END {
            if (!seen["idle"] || !seen["workload"] || value["workload", "cells_mw"] <= 0) {
                print "missing power figures"
                exit 1
            }
            printf "%-9s %-22s %10s %10s %10s %10s %10s %10s %10s\n", "run", "window", "cells_mW", "seq_mW", "comb_mW", "clock_mW", "macro_mW", "pad_mW", "annotated"
            split("idle workload", names, " ")
            for (n = 1; n <= 2; n++) {
                run = names[n]
                printf "%-9s %-22s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %9.1f%%\n", run, run == "idle" ? idle_window : workload_window, \
                    value[run, "cells_mw"], value[run, "sequential_mw"], value[run, "combinational_mw"], value[run, "clock_mw"], \
                    value[run, "macro_mw"], value[run, "pad_mw"], value[run, "annotated_pct"]
            }
            ratio = 100 * value["idle", "cells_mw"] / value["workload", "cells_mw"]
            ok = ratio <= limit
            printf "idle standard-cell power %.1f%% of full load, limit %d%%: %s\n", ratio, limit, ok ? "ok" : "FAIL"
            goal_ok = value["workload", "cells_mw"] <= goal
            printf "full-load standard-cell power %.3f mW, goal at most %s mW: %s\n", value["workload", "cells_mw"], goal, \
                goal_ok ? "ok" : "FAIL"
            if (bench_status != 0) print "the figures come from bench runs that did not pass"
            exit !(ok && goal_ok && bench_status == 0)
        }' "$folder/idle_power.log" "$folder/workload_power.log" || result=1

    echo "cells: sequential, combinational and clock groups of report_power, typical corner; macros and pads are left out"
    echo "clock branches: clock-tree cells and registers below each root gate, mux or controller (gated parts in the logs)"
    for run in $runs; do
        grep "^BRANCH $run " "$folder/${run}_power.log"
    done
    echo "largest units by cell power (RTL hierarchy, lane and node indices folded, clock tree apart):"
    for run in $runs; do
        grep -m 16 "^UNIT $run " "$folder/${run}_power.log"
    done

    # clock power by branch and cell kind
    echo
    python3 scripts/clock_power_table.py "$folder" > "$folder/clock_power.txt" 2>&1
    table=$?
    cat "$folder/clock_power.txt"
    if [ $table -ne 0 ]; then
        echo "no clock power table at speed grade $grade, see $folder/clock_power.txt"
        result=1
    fi
    echo
done
if [ $result -ne 0 ]; then
    echo "POWER FAIL"
    exit 1
fi
echo "POWER PASS"
