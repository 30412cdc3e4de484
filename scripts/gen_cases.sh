#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
fresh=$(mktemp -d)
trap 'rm -rf "$fresh"' EXIT

# each case folder is written for the speed grade of the design file whose bench plays it; the third holds the
# lost-answer cases for a table of 20 events
designs=(design.json design_160.json design.json)
folders=(tests/cases tests/cases_160 tests/cases_events20)
options=("" "" "--events 20 --only overflowlost lostclose lostcount")
targets=("${CASES_DIR:-$root/tests/cases}" "${CASES_160_DIR:-$root/tests/cases_160}"
         "${CASES_EVENTS20_DIR:-$root/tests/cases_events20}")

for i in "${!designs[@]}"; do
  mkdir -p "$fresh/$i"
  # shellcheck disable=SC2086
  PYTHONDONTWRITEBYTECODE=1 python3 "$root/model/cases.py" --design "$root/${designs[$i]}" --out "$fresh/$i" \
    ${options[$i]} || exit 1
done

if [ "${1:-}" = "--write" ]; then
  for i in "${!designs[@]}"; do
    mkdir -p "$root/${folders[$i]}"
    cp "$fresh/$i"/*.hex "$root/${folders[$i]}/"
  done
  exit 0
fi

status=0
for i in "${!designs[@]}"; do
  folder=${folders[$i]}
  cases=${targets[$i]}
  if [ ! -d "$cases" ]; then
    echo "$folder is missing"
    status=1
    continue
  fi
  failed=0
  for file in "$fresh/$i"/*.hex; do
    name=$(basename "$file")
    if ! cmp -s "$file" "$cases/$name"; then
      echo "$folder/$name differs from the model's output"
      failed=1
    fi
  done
  for file in "$cases"/*.hex; do
    [ -e "$file" ] || continue
    if [ ! -e "$fresh/$i/$(basename "$file")" ]; then
      echo "$folder/$(basename "$file") is not made by the model"
      failed=1
    fi
  done
  if [ $failed -eq 0 ]; then
    echo "$folder matches the model (${designs[$i]})"
  else
    status=1
  fi
done
exit $status
