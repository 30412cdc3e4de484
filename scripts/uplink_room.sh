#!/usr/bin/env bash
# usage: scripts/uplink_room.sh RELEASE_DIR ECO_DIR
# The room table of the uplink output registers on the release's final database: setup in func and capture at
# the slow corner and hold in every mode at the fast corner, on the fill bound's extractions without and with
# the release's fill, and setup once more with the fill drawn as the change's guard draws it, clear of the nets
# that the change splits.
set -uo pipefail
release=${1:?release build folder}
eco=${2:?ECO build folder}
room=$eco/room
reports=$eco/reports
jobs=${THREADS:-4}

fail() {
  echo "uplink_room: FAIL: $*"
  exit 1
}

for file in 6_final.odb 6_3_top_fill.gds 6_fill_guard.txt fill_bound/base_slow.spef fill_bound/fill_slow.spef \
  fill_bound/base_fast.spef fill_bound/fill_fast.spef; do
  [[ -s $release/$file ]] || fail "$release/$file is missing"
done
rm -rf "$room"
mkdir -p "$room" "$reports"

table() {
  local name=$1
  shift
  env "$@" DATABASE="$release/6_final.odb" THREADS=1 openroad -no_init -exit scripts/uplink_room.tcl \
    > "$room/$name.log" 2>&1 || { tail -20 "$room/$name.log"; echo "uplink_room: $name failed"; return 1; }
}

# release 2.1's wires, without and with its fill
status=0
running=0
for state in base fill; do
  for timing in func:slow capture:slow func:fast capture:fast shift:fast; do
    IFS=: read -r mode corner <<< "$timing"
    extra=()
    [[ $state == base && $timing == func:slow ]] && extra=(GUARD_OUTPUT="$room/split_guard.txt")
    table "${state}_${mode}_$corner" MODE="$mode" CORNER="$corner" SPEF="$release/fill_bound/${state}_$corner.spef" \
      OUTPUT="$reports/room_${state}_${mode}_$corner.tsv" "${extra[@]}" &
    running=$((running + 1))
    if ((running >= jobs)); then
      wait -n || status=1
      running=$((running - 1))
    fi
  done
done
while ((running > 0)); do
  wait -n || status=1
  running=$((running - 1))
done
((status == 0)) || fail "a table run failed"
[[ -s $room/split_guard.txt ]] || fail "no wires of the split nets"

# the fill as the change's guard draws it
cat "$release/6_fill_guard.txt" "$room/split_guard.txt" > "$room/guard.txt"
klayout -zz -r flow/lib/fill_metal.py -rd input="$release/6_3_top_fill.gds" -rd output="$room/guarded.gds" \
  -rd threads="$jobs" -rd guard="$room/guard.txt" > "$room/fill_metal.log" 2>&1 \
  || { tail -5 "$room/fill_metal.log"; fail "fill_metal.py failed"; }
klayout -zz -r scripts/fill_bound.py -rd input="$room/guarded.gds" -rd output="$room/fill.txt" > "$room/boxes.log" 2>&1 \
  || { tail -5 "$room/boxes.log"; fail "cannot read the guarded fill"; }
BUILD_DIR=$release BOUND_DIR=$room STEP=insert THREADS=1 openroad -no_init -exit scripts/fill_bound.tcl \
  > "$room/insert.log" 2>&1 || { tail -5 "$room/insert.log"; fail "cannot add the guarded fill"; }
grep -q "^added $(wc -l < "$room/fill.txt") fill boxes" "$room/insert.log" || fail "the database did not take every fill box"
BUILD_DIR=$release BOUND_DIR=$room STEP=extract DATABASE=$room/fill.odb SPEF=$room/guarded.spef THREADS=$jobs \
  openroad -no_init -exit scripts/fill_bound.tcl > "$room/extract.log" 2>&1 || { tail -5 "$room/extract.log"; fail "extraction failed"; }
[[ $(grep -c '^\*C_UNIT 1 PF$' "$room/guarded.spef") == 1 ]] || fail "guarded.spef has no C_UNIT line of 1 PF"
sed 's/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/' "$room/guarded.spef" > "$room/guarded_slow.spef"
for mode in func capture; do
  table "guarded_${mode}_slow" MODE="$mode" CORNER=slow SPEF="$room/guarded_slow.spef" \
    OUTPUT="$reports/room_guarded_${mode}_slow.tsv" &
done
wait -n || status=1
wait -n || status=1
((status == 0)) || fail "a table run failed"

# one table: lanes by rows, least setup and hold of every run
{
  printf "lane"
  for file in "$reports"/room_*.tsv; do
    printf "\t%s" "$(basename "$file" .tsv | sed 's/^room_//')"
  done
  printf "\n"
  for lane in 0 1 2 3 4 5 6 7; do
    printf "%s" "$lane"
    for file in "$reports"/room_*.tsv; do
      column=2
      [[ $file == *_fast.tsv ]] && column=3
      value=$(awk -F'\t' -v lane="$lane" -v column="$column" '$1 == lane { print $column }' "$file")
      [[ $value =~ ^-?[0-9]+\.[0-9]+$ ]] || fail "cannot read lane $lane in $file"
      printf "\t%s" "$value"
    done
    printf "\n"
  done
} > "$reports/uplink_room.rpt"
cat "$reports/uplink_room.rpt"
