#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

export BUILD_DIR=${BUILD_DIR:-build/kasos_efc}
work=${SCAN_BUILD:-build/scan}

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}

# tools and kit models
for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_io/verilog/sg13g2_io.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $cells $models; do
    [ -f "$model" ] || fail "kit model missing: $model"
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# netlist of the newest database
NETLIST=$work/netlist.v OLDEST_STAGE=3_place openroad -no_init -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
    || fail "$(grep -m1 '^cannot' "$work/netlist.log" || echo "cannot write the netlist, see $work/netlist.log")"
grep '^database ' "$work/netlist.log" || fail "no netlist written, see $work/netlist.log"

# chains, traced in the netlist
NETLIST=$work/netlist.v CHAIN_TABLE=$work/chains.txt CHAIN_ORDER=$work/chain openroad -no_init -exit \
    tests/scan/scan_chains.tcl > "$work/chains.log" 2>&1 \
    || fail "$(grep -m1 '^cannot' "$work/chains.log" || echo "chain trace failed, see $work/chains.log")"
[ "$(grep -c '^chain ' "$work/chains.txt")" -eq 4 ] || fail "expected four chains in $work/chains.txt"
# a flop on the falling edge between rising ones takes no shift of its own, so the bench shifts by the traced count
plusargs=$(awk '/^chain /{printf "+length%d=%d +inverted%d=%d ", $2, $16, $2, $8}' "$work/chains.txt")

# Zero-delay Icarus lets a bit run through a flop whose clock arrives some deltas later behind the tree, so a copy
# of the kit's cell models gives every flop and latch output 50 ps. Clock cells keep zero delay.
sed -e 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #0.05 (Q, int_fwire_IQ);/' \
    -e 's/^\tnot (int_fwire_IQN, int_fwire_IQ);/\tnot #0.05 (int_fwire_IQN, int_fwire_IQ);/' "$cells" > "$work/cells.v"
[ "$(grep -c '#0.05' "$work/cells.v")" -gt 0 ] || fail "no flop output found in $cells"

# shift and capture
iverilog -g2012 -DFUNCTIONAL -s scan_tb -o "$work/scan.vvp" $models "$work/cells.v" "$work/netlist.v" tests/scan/scan_tb.sv \
    > "$work/build.log" 2>&1 || fail "build failed, see $work/build.log"
timeout 3600 vvp -n "$work/scan.vvp" $plusargs > "$work/run.log" 2>&1 || fail "simulation failed, see $work/run.log"
grep -q '^SCAN_TB DONE' "$work/run.log" || fail "$(grep -m1 'SCAN_TB FAIL' "$work/run.log" || echo "simulation did not finish, see $work/run.log")"

awk '
    function fields() {
        delete f
        for (i = 2; i <= NF; i++) {
            split($i, kv, "=")
            f[kv[1]] = kv[2]
        }
        return f["chain"]
    }
    /^chain / { flops[$2] = $4; latches[$2] = $6; falling[$2] = $14; shifts[$2] = $16 }
    /^FLUSH / { c = fields(); flushed[c] = 1; chain_length[c] = f["length"]; cycles[c] = f["cycles"]; mismatches[c] = f["mismatches"]; delay[c] = f["best_mismatches"] == 0 ? f["best_delay"] : "none" }
    /^CAPTURE / { c = fields(); captured[c] = 1; changed[c] = f["changed"]; unknown[c] = f["unknown"] }
    END {
        bad = 0
        printf "%-6s %6s %8s %8s %7s %8s %8s %11s %9s %8s  %s\n", "chain", "flops", "falling", "latches", "shifts", "cycles", "delay", "mismatches", "captured", "unknown", "result"
        for (c = 0; c < 4; c++) {
            if (!((c in flops) && (c in flushed) && (c in captured))) {
                printf "%-6d missing from the chain table or the run\n", c
                bad = 1
                continue
            }
            ok = shifts[c] != "" && shifts[c] >= flops[c] - falling[c] && shifts[c] <= flops[c] && chain_length[c] == shifts[c] && mismatches[c] == 0 && delay[c] == shifts[c] && changed[c] > 0
            if (!ok) bad = 1
            printf "%-6d %6d %8d %8d %7d %8d %8s %11d %9d %8d  %s\n", c, flops[c], falling[c], latches[c], shifts[c], cycles[c], delay[c], mismatches[c], changed[c], unknown[c], ok ? "ok" : "FAIL"
        }
        exit bad
    }' "$work/chains.txt" "$work/run.log"
status=$?

echo "shifts: the shift count that the chain's flops, lockup latches and their clock edges give, each flop on the falling edge taking half a cycle after a rising one, and a lockup latch behind it half a cycle more"
echo "delay: the shift count after which every bit of the flush leaves its chain unchanged; mismatches are counted at the shift count"
echo "captured: flops whose unloaded bit differs from the loaded one after a capture with scan_en low"
if [ $status -ne 0 ]; then
    echo "SCAN FAIL"
    exit 1
fi
echo "SCAN PASS"
