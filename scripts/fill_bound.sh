#!/usr/bin/env bash
# usage: scripts/fill_bound.sh [report]
# With report, only the comparison runs again, on the results already in BUILD_DIR/fill_bound.
set -uo pipefail

build_dir=${BUILD_DIR:-build/kasos_efc}
bound_dir=${BOUND_DIR:-$build_dir/fill_bound}
report=${BOUND_REPORT:-$build_dir/reports/fill_bound.rpt}
jobs=${THREADS:-4}
setup_target=${SETUP_TARGET:-0.258}
hold_target=${HOLD_TARGET:-0.014}
modes="func shift capture"
corners="slow fast"
export BUILD_DIR=$build_dir BOUND_DIR=$bound_dir

fail() {
  echo "fill_bound: FAIL: $*"
  exit 1
}

# one openroad run of fill_bound.tcl: log name, then the environment
run_step() {
  local name=$1
  shift
  env "$@" THREADS=1 openroad -no_init -exit scripts/fill_bound.tcl > "$bound_dir/$name.log" 2>&1 || {
    tail -20 "$bound_dir/$name.log"
    echo "fill_bound: $name failed"
    return 1
  }
}

# runs the queued commands, at most $jobs at a time
run_queue() {
  local status=0 running=0 command
  for command in "$@"; do
    if ((running >= jobs)); then
      wait -n || status=1
      running=$((running - 1))
    fi
    eval "$command" &
    running=$((running + 1))
  done
  while ((running > 0)); do
    wait -n || status=1
    running=$((running - 1))
  done
  return $status
}

if [[ ${1:-} != report ]]; then
  for file in 6_final.odb 6_final.gds; do
    [[ -s $build_dir/$file ]] || fail "$build_dir/$file is missing"
  done
  rm -rf "$bound_dir"
  mkdir -p "$bound_dir" "$build_dir/reports"

  # fill boxes into a copy of the final database
  klayout -zz -r scripts/fill_bound.py -rd input="$build_dir/6_final.gds" -rd output="$bound_dir/fill.txt" \
    > "$bound_dir/boxes.log" 2>&1 || { tail -5 "$bound_dir/boxes.log"; fail "cannot read the fill of 6_final.gds"; }
  run_step insert STEP=insert || fail "cannot add the fill to the database"
  boxes=$(wc -l < "$bound_dir/fill.txt")
  grep -q "^added $boxes fill boxes" "$bound_dir/insert.log" || fail "the database did not take all $boxes fill boxes"

  # extraction without and with the fill
  run_queue \
    "run_step extract_base STEP=extract DATABASE=$build_dir/6_final.odb SPEF=$bound_dir/base.spef" \
    "run_step extract_fill STEP=extract DATABASE=$bound_dir/fill.odb SPEF=$bound_dir/fill.spef" \
    || fail "extraction failed"

  # Corner copies scale C in the header, as sign-off's slow and fast SPEF do.
  for state in base fill; do
    [[ $(grep -c '^\*C_UNIT 1 PF$' "$bound_dir/$state.spef") == 1 ]] || fail "$state.spef has no C_UNIT line of 1 PF"
    sed 's/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/' "$bound_dir/$state.spef" > "$bound_dir/${state}_slow.spef"
    sed 's/^\*C_UNIT 1 PF$/*C_UNIT 0.88 PF/' "$bound_dir/$state.spef" > "$bound_dir/${state}_fast.spef"
  done

  # timing of every mode at both corners, without and with the fill
  queue=()
  for state in base fill; do
    for mode in $modes; do
      for corner in $corners; do
        queue+=("run_step time_${state}_${mode}_$corner STEP=time MODE=$mode CORNER=$corner \
SPEF=$bound_dir/${state}_$corner.spef OUTPUT=$bound_dir/${state}_${mode}_$corner.tsv")
      done
    done
  done
  run_queue "${queue[@]}" || fail "a timing run failed"
fi

# report
for state in base fill; do
  [[ -s $bound_dir/$state.spef ]] || fail "$bound_dir/$state.spef is missing"
  for mode in $modes; do
    for corner in $corners; do
      file=$bound_dir/${state}_${mode}_$corner.tsv
      [[ -s $file ]] || fail "$file is missing"
      awk -F'\t' '$1 == "worst" && NF == 3 && $3 ~ /^-?[0-9.]+$/ { worst++; next }
        $1 == "net" && NF == 6 { next }
        { bad = 1; exit }
        END { exit (bad || worst != 2) }' "$file" || fail "cannot read $file"
    done
  done
done

awk -v grade="${GRADE:-160}" -v setup_target="$setup_target" -v hold_target="$hold_target" -v modes="$modes" -v corners="$corners" \
  -v directory="$bound_dir" '
  function load(file, state, mode, corner,    fields) {
    while ((getline line < file) > 0) {
      split(line, fields, "\t")
      if (fields[1] == "worst") {
        worst[state, mode, corner, fields[2]] = fields[3]
      } else {
        net = fields[2]
        nets[net] = 1
        delay[state, mode, corner, net] = fields[3]
        slack[state, mode, corner, "max", net] = fields[4]
        slack[state, mode, corner, "min", net] = fields[6]
      }
    }
    close(file)
  }
  function capacitance(file, state,    mapped, fields) {
    while ((getline line < file) > 0) {
      if (line ~ /^\*NAME_MAP/) mapped = 1
      else if (line ~ /^\*(PORTS|D_NET)/) mapped = 0
      if (mapped && line ~ /^\*[0-9]+ /) {
        split(line, fields, " ")
        gsub(/\\/, "", fields[2])
        names[fields[1]] = fields[2]
      }
      if (line ~ /^\*D_NET /) {
        split(line, fields, " ")
        name = (fields[2] in names) ? names[fields[2]] : fields[2]
        cap[state, name] = fields[3] * 1000
        total[state] += fields[3] * 1000
      }
    }
    close(file)
    delete names
  }
  # keeps the ten largest values of a list, with their lines
  function rank(list, value, text,    at, k) {
    for (at = 1; at <= 10; at++) if (!((list, at) in top) || value > top[list, at]) break
    if (at > 10) return
    for (k = 10; k > at; k--) if ((list, k - 1) in top) { top[list, k] = top[list, k - 1]; row[list, k] = row[list, k - 1] }
    top[list, at] = value
    row[list, at] = text
  }
  function slack_text(value) { return value == "-" ? "-" : sprintf("%+.4f", value) }
  BEGIN {
    split(modes, mode_list, " ")
    split(corners, corner_list, " ")
    sides["max"] = sides["min"] = 1
    for (s = 1; s <= 2; s++) {
      state = s == 1 ? "base" : "fill"
      for (m in mode_list) for (c in corner_list)
        load(directory "/" state "_" mode_list[m] "_" corner_list[c] ".tsv", state, mode_list[m], corner_list[c])
      capacitance(directory "/" state ".spef", state)
    }

    printf "Metal fill bound at grade %s: fill of 6_final.gds as grounded wires, extracted as sign-off does\n\n", grade
    printf "total net capacitance at C_UNIT 1 PF: %.1f fF without fill, %.1f fF with fill (%+.1f%%)\n\n", \
      total["base"], total["fill"], 100 * (total["fill"] / total["base"] - 1)
    printf "%-8s %-5s %12s %12s %12s %12s %12s %12s\n", "mode", "corner", "setup", "setup fill", "hold", "hold fill", \
      "setup bound", "hold bound"
    failed = 0
    worst_setup_change = worst_hold_change = 1e9
    for (m = 1; m <= 3; m++) for (c = 1; c <= 2; c++) {
      mode = mode_list[m]
      corner = corner_list[c]
      setup = worst["base", mode, corner, "max"]
      setup_fill = worst["fill", mode, corner, "max"]
      hold = worst["base", mode, corner, "min"]
      hold_fill = worst["fill", mode, corner, "min"]
      setup_bound = setup_fill < setup ? setup_fill : setup
      hold_bound = hold_fill < hold ? hold_fill : hold
      note = ""
      if (setup_bound < setup_target) { note = note " setup below +" setup_target; failed = 1 }
      if (corner == "fast" && hold_bound < hold_target) { note = note " hold below +" hold_target; failed = 1 }
      else if (hold_bound < 0) { note = note " hold violated"; failed = 1 }
      printf "%-8s %-5s %+12.4f %+12.4f %+12.4f %+12.4f %+12.4f %+12.4f%s\n", mode, corner, setup, setup_fill, hold, \
        hold_fill, setup_bound, hold_bound, note
      if (setup_fill - setup < worst_setup_change) { worst_setup_change = setup_fill - setup; setup_at = mode " " corner }
      if (hold_fill - hold < worst_hold_change) { worst_hold_change = hold_fill - hold; hold_at = mode " " corner }
    }
    printf "\nworst change with fill: setup %+.4f ns (%s), hold %+.4f ns (%s)\n", worst_setup_change, setup_at, \
      worst_hold_change, hold_at
    printf "targets: setup at least +%s ns in every mode and corner, hold at least +%s ns at the fast corner and\n", \
      setup_target, hold_target
    printf "at least zero at the slow corner; the bound is the worse of the figures without and with fill\n"

    # each net once, in the mode where it moves most
    for (net in nets) {
      for (m = 1; m <= 3; m++) {
        mode = mode_list[m]
        if ((("base", mode, "slow", net) in delay) && (("fill", mode, "slow", net) in delay)) {
          change = delay["fill", mode, "slow", net] - delay["base", mode, "slow", net]
          if (!(net in grown) || change > grown[net]) {
            grown[net] = change
            grown_row[net] = sprintf("%+9.4f %9.4f %9.1f %9.1f  %-8s %s", change, delay["base", mode, "slow", net], \
              cap["base", net], cap["fill", net], mode, net)
          }
        }
        for (side in sides) {
          corner = side == "max" ? "slow" : "fast"
          before = slack["base", mode, corner, side, net]
          after = slack["fill", mode, corner, side, net]
          if (before == "-" || after == "-" || before == "" || after == "") continue
          if (!((side, net) in least) || after < least[side, net]) {
            least[side, net] = after
            least_row[side, net] = sprintf("%+9.4f %+9.4f %+9.4f  %-8s %s", after - before, before, after, mode, net)
          }
        }
      }
    }
    for (net in grown) rank("delay", grown[net], grown_row[net])
    for (key in least) {
      split(key, part, SUBSEP)
      rank(part[1], -least[key], least_row[key])
    }
    printf "\nnets whose stage delay grows most (slow corner, driver arc plus wire, ns; capacitance at 1 PF, fF)\n"
    printf "%9s %9s %9s %9s  %-8s %s\n", "change", "delay", "cap", "cap fill", "mode", "net"
    for (at = 1; at <= 10 && ("delay", at) in row; at++) print row["delay", at]
    printf "\nnets with the least setup slack at the driver with fill (slow corner, ns)\n"
    printf "%9s %9s %9s  %-8s %s\n", "change", "slack", "with fill", "mode", "net"
    for (at = 1; at <= 10 && ("max", at) in row; at++) print row["max", at]
    printf "\nnets with the least hold slack at the driver with fill (fast corner, ns)\n"
    printf "%9s %9s %9s  %-8s %s\n", "change", "slack", "with fill", "mode", "net"
    for (at = 1; at <= 10 && ("min", at) in row; at++) print row["min", at]
    printf "\nworst paths with fill: %s/fill_MODE_CORNER.rpt\n", directory

    if (length(nets) == 0 || total["base"] <= 0) { print "\nFAIL: no nets read"; exit 1 }
    if (total["fill"] <= total["base"]) { print "\nFAIL: the extraction with fill shows no more capacitance"; exit 1 }
    if (failed) { print "\nFAIL: the bound breaks a timing target"; exit 1 }
    print "\nPASS"
  }' | tee "$report"
status=${PIPESTATUS[0]}
((status == 0)) || exit 1
