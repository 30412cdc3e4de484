#!/usr/bin/env bash
# The kit's recommended rule TM2.bR on the final GDS: a TopMetal2 line wider than 5.0 um keeps 5.0 um of space over a
# parallel run of more than 50.0 um. Sign-off's DRC does not report it, and the kit's own deck (run_drc.py, table
# topmetal2) found no item on a GDS with two 6 um lines 3 um apart over 100 um (tests/faults/wide_topmetal2.py), so
# scripts/check_topmetal2.drc draws the rule and this fails on any item. With TM2_STAGE set, the stage's database
# is streamed first (scripts/stream_stage.tcl): the core ring and the straps are drawn at the floorplan, the fill only
# at the finish stage.
set -u -o pipefail
cd "$(dirname "$0")/.."

export BUILD_DIR=${BUILD_DIR:-build/kasos_efc}
gds=${TM2_GDS:-$BUILD_DIR/6_final.gds}
topcell=${TM2_TOPCELL:-kasos_efc}
work=${TM2_DIR:-$BUILD_DIR/check_topmetal2${TM2_STAGE:+_$TM2_STAGE}}

fail() {
    echo "$1"
    echo "TOPMETAL2 FAIL"
    exit 1
}

command -v klayout > /dev/null || fail "klayout not found"
rm -rf "$work"
mkdir -p "$work"
if [ -n "${TM2_STAGE:-}" ]; then
    gds=$work/$TM2_STAGE.gds
    STAGE_DB=$BUILD_DIR/$TM2_STAGE.odb STAGE_GDS=$gds openroad -no_init -exit scripts/stream_stage.tcl > "$work/stream.log" 2>&1 \
        || { tail -5 "$work/stream.log"; fail "$BUILD_DIR/$TM2_STAGE.odb could not be streamed, see $work/stream.log"; }
fi
[ -f "$gds" ] || fail "no GDS at $gds"
echo "database $gds, top cell $topcell"

# the script reads a relative report path against the GDS's folder
report=$(cd "$work" && pwd)/topmetal2.lyrdb
klayout -b -r scripts/check_topmetal2.drc -rd input="$gds" -rd topcell="$topcell" -rd report="$report" \
    > "$work/topmetal2.log" 2>&1 || { tail -5 "$work/topmetal2.log"; fail "the rule script stopped, see $work/topmetal2.log"; }
[ -f "$work/topmetal2.lyrdb" ] || fail "no result database, see $work/topmetal2.log"
grep '^TM2\.bR marker at' "$work/topmetal2.log" | head -20
pairs=$(sed -n 's/^TM2\.bR edge pairs \([0-9][0-9]*\)$/\1/p' "$work/topmetal2.log")
markers=$(sed -n 's/^TM2\.bR markers \([0-9][0-9]*\)$/\1/p' "$work/topmetal2.log")
lines=$(sed -n 's/^topmetal2 polygons \([0-9][0-9]*\), wide lines \([0-9][0-9]*\)$/\1 \2/p' "$work/topmetal2.log")
[ -n "$pairs" ] && [ -n "$markers" ] && [ -n "$lines" ] || fail "the rule script's counts are missing, see $work/topmetal2.log"
set -- $lines
[ "$1" -gt 0 ] || fail "no TopMetal2 shape in $gds"
echo "TopMetal2 polygons $1, wide lines $2, TM2.bR edge pairs $pairs, markers $markers"
[ "$pairs" -eq 0 ] || fail "TM2.bR: $markers markers"
echo "TOPMETAL2 PASS"
