#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cases=${CASES_DIR:-$root/tests/cases}
fresh=$(mktemp -d)
trap 'rm -rf "$fresh"' EXIT

PYTHONDONTWRITEBYTECODE=1 python3 "$root/model/cases.py" --out "$fresh"

if [ "${1:-}" = "--write" ]; then
  mkdir -p "$root/tests/cases"
  cp "$fresh"/*.hex "$root/tests/cases/"
  exit 0
fi

status=0
for file in "$fresh"/*.hex; do
  name=$(basename "$file")
  if ! cmp -s "$file" "$cases/$name"; then
    echo "tests/cases/$name differs from the model's output"
    status=1
  fi
done
for file in "$cases"/*.hex; do
  if [ ! -e "$fresh/$(basename "$file")" ]; then
    echo "tests/cases/$(basename "$file") is not made by the model"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "tests/cases matches the model"
fi
exit $status
