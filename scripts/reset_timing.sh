#!/usr/bin/env bash
# Worst recovery (slow) and removal (fast) of every reset domain at the clock stage, in func and capture with
# propagated clocks, one mode and corner a session, with the electrical violators on each domain's reset nets.
set -u -o pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/kasos_efc}
stage=${STAGE:-4_cts}
work=$build/reset_timing
mkdir -p "$work"
[ -f "$build/$stage.odb" ] || { echo "no $build/$stage.odb"; echo "RESET TIMING FAIL"; exit 1; }

runs="func:slow capture:slow func:fast capture:fast"
status=0
for run in $runs; do
    IFS=: read mode corner <<< "$run"
    name=${stage}_${mode}_$corner
    rm -f "$work/$name.tsv"
    BUILD_DIR=$build STAGE=$stage MODE=$mode CORNER=$corner CLOCKS_PROPAGATED=1 THREADS=2 OUTPUT=$work/$name.tsv \
        openroad -no_init -exit scripts/reset_timing.tcl > "$work/$name.log" 2>&1 &
done
for run in $runs; do
    wait -n || status=1
done
for run in $runs; do
    IFS=: read mode corner <<< "$run"
    name=${stage}_${mode}_$corner
    [ -s "$work/$name.tsv" ] || { tail -5 "$work/$name.log"; echo "RESET TIMING FAIL"; exit 1; }
    grep -E " pins .* buffers " "$work/$name.log"
done
[ $status -eq 0 ] || { echo "RESET TIMING FAIL"; exit 1; }
