#!/usr/bin/env bash
set -u -o pipefail

fail() {
    echo "stage_digest: $1" >&2
    exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: stage_digest.sh BUILD_FOLDER [LAST_STAGE]"
build=$1
last=${2:-6_final}
[ -d "$build" ] || fail "no build folder $build"
command -v openroad > /dev/null || fail "openroad not found"

# Stage outputs in flow order. Release 2.0 has a second capture round in the clock stage, twelve ECO rounds and
# six rounds after the last ECO stage, releases 1.0 and 1.1 eleven and five. An ECO folder (release 1.1)
# starts from the release's database, and release 2.2's from its final database.
capture_round=
[ -e "$build/4_7_capture.odb" ] && capture_round=4_7_capture
rounds=$(find "$build" -maxdepth 1 -name '5_eco_*.odb' | grep -cE '/5_eco_[0-9]+\.odb$')
[ "$rounds" -gt 0 ] || rounds=11
hold_rounds=$(find "$build" -maxdepth 1 -name '5_hold_*.odb' | grep -cE '/5_hold_[0-9]+\.odb$')
[ "$hold_rounds" -gt 0 ] || hold_rounds=5
read_stage=
sck_stage=
last_electrical=
[ -e "$build/5_sck.odb" ] && sck_stage=5_sck
[ -e "$build/5_final_electrical.odb" ] && last_electrical=5_final_electrical
[ -e "$build/5_read.odb" ] && read_stage=5_read
stages="1_synth 2_floorplan 3_place 4_1_tree 4_2_setup 4_3_capture 4_4_hold 4_5_shift 4_6_capture $capture_round 4_cts
  5_1_grt 5_route $(printf '5_eco_%d ' $(seq 1 $rounds)) 5_eco 5_eco_electrical $read_stage
  $(printf '5_hold_%d ' $(seq 1 $hold_rounds)) $last_electrical 5_eco_final $sck_stage
  6_final"
if [ -e "$build/5_eco2_route.odb" ]; then
    stages="1_synth 5_eco2_change 5_eco2_route 6_final"
elif [ -e "$build/5_eco1_change.odb" ]; then
    stages="1_synth 5_eco1_change $(printf '5_eco1_%d ' $(seq 1 6)) 5_eco_final 6_final"
fi
wanted=()
for stage in $stages; do
    wanted+=("$stage")
    [ "$stage" = "$last" ] && break
done
[ "${wanted[-1]}" = "$last" ] || fail "unknown stage $last"

for stage in "${wanted[@]}"; do
    file=$build/$stage.odb
    [ "$stage" = 1_synth ] && file=$build/1_synth.v
    [ -s "$file" ] || fail "missing database $file"
done

scratch=$(mktemp -d) || fail "cannot create a scratch folder"
trap 'rm -rf "$scratch"' EXIT

# one openroad session reads every database
touch "$scratch/table"
openroad -python -exit "$(dirname "$0")/stage_digest.py" "$build" "$scratch" "$scratch/table" "${wanted[@]}" \
    > "$scratch/log" 2>&1
status=$?
finished=$(( $(grep -c . "$scratch/table") - 1 ))
if [ $status -ne 0 ] || [ $finished -ne ${#wanted[@]} ]; then
    cat "$scratch/table"
    grep -m1 '^stage_digest:' "$scratch/log" >&2 \
        || grep -m1 -E 'what\(\)|Error|ERROR' "$scratch/log" >&2
    [ $finished -lt 0 ] && finished=0
    fail "openroad stopped with exit $status at ${wanted[$finished]:-the end of the table}"
fi
cat "$scratch/table"
