#!/usr/bin/env bash
# Formal proof of formal/uplink.sby on the RTL in UPLINK_RTL: in func, up_data changes only on the core edges on
# which up_clk rises, and a cover run shows that it does change there.
set -u -o pipefail
cd "$(dirname "$0")/.."

rtl=${UPLINK_RTL:-rtl}
build=${UPLINK_BUILD:-build/uplink_proof}

fail() {
    echo "$1"
    echo "UPLINK PROOF FAIL"
    exit 1
}

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in $(sed -n 's#^\(rtl/.*\.sv\)$#\1#p' formal/uplink.sby); do
    [ -f "$rtl/$(basename "$file")" ] || fail "$rtl has no $(basename "$file")"
done

# sby takes its files from the folder it starts in, so the proof runs in a tree of its own
rm -rf "$build"
mkdir -p "$build/tree/formal" "$build/tree/rtl"
cp formal/* "$build/tree/formal/"
cp "$rtl"/*.sv "$build/tree/rtl/"

start=$(date +%s)
( cd "$build/tree" && timeout 300 sby -f -j 3 --prefix ../uplink formal/uplink.sby ) > "$build/sby.log" 2>&1
seconds=$(( $(date +%s) - start ))

# every task must end in PASS: FAIL, UNKNOWN, TIMEOUT, ERROR or no status at all fail the check
status=0
for task in prove induction cover; do
    log=$build/uplink_$task/logfile.txt
    result=$(awk '{ print $1 }' "$build/uplink_$task/status" 2> /dev/null)
    if [ "$result" = PASS ]; then
        case $task in
            prove) echo "PASS  prove: every assertion holds for all time (abc pdr)" ;;
            induction) echo "PASS  induction: the harness's assertions hold by k-induction (smtbmc yices, depth 8)" ;;
            cover) echo "PASS  cover: $(sed -n 's/.*summary: *reached cover statement \([^ ]*\) .* step \([0-9]*\)$/\1 at step \2/p' "$log" | head -1)" ;;
        esac
    else
        echo "FAIL  $task: ${result:-no status}, see $log"
        sed -n 's/.*summary: *failed assertion \([^ ]*\) at \([^ ]*\) step \([0-9]*\)$/FAIL  \1 (\2) fails at step \3/p' "$log"
        step=$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\)$/\1/p' "$log" | head -1)
        trace=$build/uplink_$task/engine_0/trace.vcd
        if [ -n "$step" ] && [ -f "$trace" ]; then
            echo "counterexample $trace, up to step $step:"
            python3 formal/trace_table.py "$trace" "$step"
        fi
        if [ -f "$log" ]; then
            grep -m3 "ERROR" "$log"
        else
            tail -5 "$build/sby.log"
        fi
        status=1
    fi
done
echo "uplink proof $seconds s"
[ $status -eq 0 ] || fail "up_data is not proved to change only where up_clk rises"
echo "UPLINK PROOF PASS"
