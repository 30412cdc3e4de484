#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

signoff_dir=${1:?usage: scripts/eco_correlation.sh SIGNOFF_RUN_FOLDER}
build=${BUILD_DIR:-build/kasos_efc}
stage=${STAGE:-5_sck}
modes=${MODES:-func shift capture}
corners=${CORNERS:-slow typ fast}
jobs=${JOBS:-3}
reports=${REPORT_DIR:-$build/reports}
mkdir -p "$reports"

# corner parasitics of the last ECO database, extracted once for all modes
if [ ! -f "$build/$stage.odb" ]; then
    echo "eco_correlation: no database $build/$stage.odb"
    exit 1
fi
stale=0
for spef in "$build/$stage.spef" "$build/${stage}_slow.spef" "$build/${stage}_fast.spef"; do
    [ -f "$spef" ] && [ "$spef" -nt "$build/$stage.odb" ] || stale=1
done
if [ $stale = 1 ]; then
    BUILD_DIR=$build STAGE=$stage THREADS=1 openroad -no_init -exit flow/lib/extract.tcl > "$build/${stage}_extract.log" 2>&1 || {
        tail -20 "$build/${stage}_extract.log"
        echo "eco_correlation: extraction of $stage failed"
        exit 1
    }
fi

# one openroad run a mode and corner, one thread each
pids=()
for mode in $modes; do
    for corner in $corners; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        rm -f "$reports/eco_correlation_${mode}_$corner.tsv"
        BUILD_DIR=$build STAGE=$stage MODE=$mode CORNER=$corner THREADS=1 SIGNOFF_DIR=$signoff_dir \
            OUTPUT=$reports/eco_correlation_${mode}_$corner.tsv openroad -no_init -exit scripts/eco_correlation.tcl \
            > "$reports/eco_correlation_${mode}_$corner.log" 2>&1 &
        pids+=("$mode:$corner:$!")
    done
done

status=0
table=$reports/eco_correlation.tsv
printf 'mode\tcorner\tcheck\trole\tendpoint\tsignoff_ns\trounds_ns\tdifference_ns\tsignoff_startpoint\trounds_startpoint\n' > "$table"
for entry in "${pids[@]}"; do
    IFS=: read -r mode corner pid <<< "$entry"
    log=$reports/eco_correlation_${mode}_$corner.log
    wait "$pid"
    code=$?
    [ -f "$reports/eco_correlation_${mode}_$corner.tsv" ] && cat "$reports/eco_correlation_${mode}_$corner.tsv" >> "$table"
    if [ $code = 0 ] && ! grep -q '^ERROR' "$log" && [ "$(grep -cE "^$mode +$corner " "$log")" = 2 ]; then
        grep -E "^$mode +$corner " "$log"
    else
        status=1
        grep -E "^$mode +$corner |^ERROR|^  " "$log" || tail -5 "$log"
        echo "eco_correlation: $mode at $corner failed, see $log"
    fi
done
echo "eco_correlation: $(($(wc -l < "$table") - 1)) endpoints in $table"
if [ $status = 0 ]; then
    echo "eco_correlation: PASS"
else
    echo "eco_correlation: FAIL"
fi
exit $status
