#!/usr/bin/env bash
# usage: scripts/fill_guard.sh
# Times the grounded-fill copy of the finished layout at both grades, keeps the fill off the nets of every path
# that falls below its bar there, fills again and repeats until no path does.
set -uo pipefail
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/kasos_efc}
list=$build_dir/6_fill_guard_nets.txt
rounds=${GUARD_ROUNDS:-4}
grades="120:0.258 160:0.0"

fail() {
  echo "fill_guard: FAIL: $*"
  exit 1
}

# both grades side by side; each bound's own verdict is read from its report
bounds() {
  local entry grade target status=0
  for entry in $grades; do
    IFS=: read grade target <<< "$entry"
    env BUILD_DIR="$build_dir" GRADE=$grade SETUP_TARGET=$target BOUND_DIR="$build_dir/fill_bound_$grade" \
      BOUND_REPORT="$build_dir/reports/fill_bound_$grade.rpt" THREADS=4 scripts/fill_bound.sh \
      > "$build_dir/fill_bound_$grade.log" 2>&1 &
  done
  wait
  for entry in $grades; do
    IFS=: read grade target <<< "$entry"
    tail -1 "$build_dir/reports/fill_bound_$grade.rpt" 2>/dev/null | grep -qx "PASS\|FAIL: the bound breaks a timing target" \
      || { tail -5 "$build_dir/fill_bound_$grade.log"; fail "the fill bound at grade $grade did not run"; }
  done
}

# nets whose driver's setup slack with the fill is below the grade's bar, in any mode
below_bar() {
  local entry grade target
  for entry in $grades; do
    IFS=: read grade target <<< "$entry"
    for mode in func shift capture; do
      awk -F'\t' -v target="$target" '$1 == "net" && $4 != "-" && $4 + 0 < target + 0 { print $2 }' \
        "$build_dir/fill_bound_$grade/fill_${mode}_slow.tsv"
    done
  done | sort -u
}

mkdir -p "$build_dir/reports"
touch "$list"
for round in $(seq 1 "$rounds"); do
  bounds
  if grep -qx PASS "$build_dir/reports/fill_bound_120.rpt" && grep -qx PASS "$build_dir/reports/fill_bound_160.rpt"; then
    echo "fill_guard: round $round, $(wc -l < "$list") nets guarded, the bound passes at both grades"
    exit 0
  fi
  # guarding helps setup only, since fill on a hold path's data nets adds delay to it
  if grep -q "hold \(below\|violated\)" "$build_dir/reports/fill_bound_120.rpt" "$build_dir/reports/fill_bound_160.rpt"; then
    grep -h "hold \(below\|violated\)" "$build_dir/reports/fill_bound_120.rpt" "$build_dir/reports/fill_bound_160.rpt"
    fail "round $round: hold falls below its bar with the fill, which the guard does not mend"
  fi
  added=$(below_bar | grep -vxF -f "$list" || true)
  if [[ -z $added ]]; then
    fail "round $round: paths stay below their bar with every net of theirs guarded, so the fill is not their cause"
  fi
  echo "$added" >> "$list"
  echo "fill_guard: round $round, $(echo "$added" | wc -l) nets added to the guard: $(echo $added | cut -c1-200)"
  env BUILD_DIR="$build_dir" openroad -no_init -exit flow/kasos_efc/fill.tcl > "$build_dir/6_fill_round_$round.log" 2>&1 \
    || { tail -20 "$build_dir/6_fill_round_$round.log"; fail "the fill of round $round failed"; }
done
fail "the bound still fails after $rounds rounds"
