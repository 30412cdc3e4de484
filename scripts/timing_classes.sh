#!/usr/bin/env bash
# Failing endpoints by class, with the worst path of each, at the placement and clock stages of a build folder:
# setup in func and capture at the slow corner (ideal clocks at placement, propagated after the tree) and hold in
# every mode at the fast corner after the tree. One mode and corner a session, as sign-off times them.
# With STAGES=final, the finished database on its extracted corner files instead: setup at slow and hold at fast in
# every mode, with the constraints of GRADE (160 or 120), into timing_classes_final_GRADE.
set -u -o pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/kasos_efc}
stages=${STAGES:-clock}
grade=${GRADE:-160}
case $stages in
    clock)
        work=$build/timing_classes
        needed="3_place 4_cts"
        parasitics=placement
        runs="3_place:func:slow:setup:0 3_place:capture:slow:setup:0 4_cts:func:slow:setup:1 4_cts:capture:slow:setup:1
  4_cts:func:fast:hold:1 4_cts:capture:fast:hold:1 4_cts:shift:fast:hold:1" ;;
    final)
        work=$build/timing_classes_final_$grade
        needed=6_final
        parasitics=extraction
        runs="6_final:func:slow:setup:1 6_final:shift:slow:setup:1 6_final:capture:slow:setup:1
  6_final:func:fast:hold:1 6_final:shift:fast:hold:1 6_final:capture:fast:hold:1" ;;
    *)
        echo "unknown STAGES $stages (clock or final)"
        echo "TIMING CLASSES FAIL"
        exit 1 ;;
esac
mkdir -p "$work"

fail() {
    echo "$1"
    echo "TIMING CLASSES FAIL"
    exit 1
}

for stage in $needed; do
    [ -f "$build/$stage.odb" ] || fail "no $build/$stage.odb"
done

status=0
running=0
for run in $runs; do
    IFS=: read stage mode corner check propagated <<< "$run"
    name=${stage}_${mode}_${corner}_$check
    rm -f "$work/$name.tsv"
    BUILD_DIR=$build GRADE=$grade PARASITICS=$parasitics STAGE=$stage MODE=$mode CORNER=$corner CHECK=$check CLOCKS_PROPAGATED=$propagated THREADS=2 \
        OUTPUT=$work/$name.tsv openroad -no_init -exit scripts/timing_classes.tcl > "$work/$name.log" 2>&1 &
    running=$((running + 1))
    if [ $running -ge 4 ]; then
        wait -n || status=1
        running=$((running - 1))
    fi
done
while [ $running -gt 0 ]; do
    wait -n || status=1
    running=$((running - 1))
done
for run in $runs; do
    IFS=: read stage mode corner check propagated <<< "$run"
    name=${stage}_${mode}_${corner}_$check
    [ -s "$work/$name.tsv" ] || { tail -5 "$work/$name.log"; fail "no classes from $work/$name.log"; }
    grep -h "endpoints, .* failing" "$work/$name.log"
done
[ $status -eq 0 ] || fail "a timing session failed"
${PYTHON_EXE:-python3} scripts/timing_classes.py --stages "$stages" "$work" | tee "$work/classes.rpt" || fail "cannot make the class table"
