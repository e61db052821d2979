#!/bin/bash
# usage: gate_mutants.sh WORK CASE.sed...
# with SIM (a command taking -f FILES and plusargs), BENCH_FILES, GATING_FILES,
# BENCH_RUNS and GATING_RUNS from the environment, and RTL_DIR where the RTL
# that the cases name as rtl/ is another copy

set -u
work=$1
shift
mkdir -p "$work"
summary=$work/summary.txt
: > "$summary"
status=0
rtl_dir=${RTL_DIR:-rtl}

say() {
  echo "$*" | tee -a "$summary"
}

passed() {
  grep -v '^- ' "$1" | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' "$1" \
    && ! grep -qi 'assertion failed' "$1" && [ "$(cat "$1.status" 2>/dev/null)" = 0 ]
}

# faults of the monitors' own rules, without the cycle, for one gate
gate_faults() {
  grep 'BENCH ERROR' "$1" | grep -F -e "dut.$2.u_icg" -e "clock gate $2 open" \
    | grep 'in the idle window\|cycles of the [a-z]* window' | sed 's/ cycle [0-9]*:/:/' | sort -u
}

# new faults of one monitor rule, named by part of their text
rule_faults() {
  grep 'BENCH ERROR' "$1" | grep -F -e "$2" | sed 's/ cycle [0-9]*:/:/' | sort -u
}

run_all() {
  local dir=$1 files=$2 runs=$3 plusargs=$4
  for run in $runs; do
    timeout 600 $SIM -f "$files" +test=$run $plusargs > "$dir/$run.log" 2>&1
    echo $? > "$dir/$run.log.status"
  done
}

# a clock gating run that a case adds to the power runs, on the unchanged RTL,
# where it must pass
base_run() {
  [ -f "$base/gating/$1.log" ] && return 0
  run_all "$base/gating" "$GATING_FILES" "$1" "+clock_gating +gating_work"
  if ! passed "$base/gating/$1.log"; then
    say "FAIL the clock gating run $1 fails on the unchanged RTL"
    exit 1
  fi
}

# The unchanged RTL first: the bench must pass on it, and a monitor case is
# caught only by a fault that the unchanged RTL does not give.
base=$work/base
rm -rf "$base"
mkdir -p "$base/bench" "$base/gating"
run_all "$base/bench" "$BENCH_FILES" "$BENCH_RUNS" ""
run_all "$base/gating" "$GATING_FILES" "$GATING_RUNS" "+clock_gating +gating_work"
for run in $BENCH_RUNS; do
  if ! passed "$base/bench/$run.log"; then
    say "FAIL the bench fails run $run on the unchanged RTL"
    exit 1
  fi
done
for run in $GATING_RUNS; do
  if ! grep -q '^GATING WINDOW' "$base/gating/$run.log"; then
    say "FAIL the clock gating run $run gives no window on the unchanged RTL"
    exit 1
  fi
  grep 'BENCH ERROR' "$base/gating/$run.log" | sed 's/^/  unchanged RTL: /' | tee -a "$summary"
done

# A case names the gate that it changes, or else names the faults that it must
# give ('# fault', part of their text) and the line that it changes ('# when').
# It changes the RTL or, for a fault of the monitors' own counts, a copy of the
# monitors, and '# runs' may name other clock gating runs than the power runs.
for case in "$@"; do
  name=$(basename "$case" .sed)
  gate=$(sed -n 's/^# gate //p' "$case")
  file=$(sed -n 's/^# file //p' "$case")
  expect=$(sed -n 's/^# expect //p' "$case")
  fault=$(sed -n 's/^# fault //p' "$case")
  when=$(sed -n 's/^# when //p' "$case")
  runs=$(sed -n 's/^# runs //p' "$case")
  [ -n "$runs" ] || runs=$GATING_RUNS
  [ "${file#rtl/}" = "$file" ] || file=$rtl_dir/${file#rtl/}
  if { [ -z "$gate" ] && { [ -z "$fault" ] || [ -z "$when" ]; }; } || [ ! -f "$file" ] \
     || { [ "$expect" != monitors ] && [ "$expect" != bench ]; } \
     || { [ "${file#$rtl_dir/}" = "$file" ] && { [ "$expect" != monitors ] || ! grep -qx "$file" "$GATING_FILES"; }; }; then
    say "FAIL $name: no '# gate' (or '# fault' and '# when'), '# file' of the RTL or the monitors, or '# expect monitors|bench' line"
    status=1
    continue
  fi

  # the gate's own instance in its unit's file, or the line that a '# when'
  # names where the gate stands in another file
  [ -n "$when" ] || when="^ *btb_clock_gate ${gate##*.} ("
  if ! grep -q "$when" "$file"; then
    say "absent $name: ${gate:-the changed line} is not in this RTL"
    continue
  fi

  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  if [ "${file#$rtl_dir/}" != "$file" ]; then
    cp "$rtl_dir"/*.sv "$dir/rtl/"
    sed -i -f "$case" "$dir"/rtl/*.sv
    diff -r "$rtl_dir" "$dir/rtl" > "$dir/change.diff"
    bench_files=$(sed "s#^$rtl_dir/#$dir/rtl/#" "$BENCH_FILES")
    gating_files=$(sed "s#^$rtl_dir/#$dir/rtl/#" "$GATING_FILES")
  else
    sed -f "$case" "$file" > "$dir/$(basename "$file")"
    diff "$file" "$dir/$(basename "$file")" > "$dir/change.diff"
    gating_files=$(sed "s#^$file\$#$dir/$(basename "$file")#" "$GATING_FILES")
  fi
  if [ ! -s "$dir/change.diff" ]; then
    say "FAIL $name: the case changes nothing in $file"
    status=1
    continue
  fi

  caught=
  if [ "$expect" = monitors ]; then
    echo "$gating_files" > "$dir/files.f"
    for run in $runs; do
      base_run "$run"
    done
    run_all "$dir" "$dir/files.f" "$runs" "+clock_gating +gating_work"
    for run in $runs; do
      if [ -n "$fault" ]; then
        new=$(comm -13 <(rule_faults "$base/gating/$run.log" "$fault") <(rule_faults "$dir/$run.log" "$fault"))
      else
        new=$(comm -13 <(gate_faults "$base/gating/$run.log" "$gate") <(gate_faults "$dir/$run.log" "$gate"))
      fi
      if [ -n "$new" ]; then
        caught="$caught $run"
        say "  $name $run: $(echo "$new" | head -n 1 | cut -c 1-170)"
      fi
    done
  else
    echo "$bench_files" > "$dir/files.f"
    run_all "$dir" "$dir/files.f" "$BENCH_RUNS" ""
    for run in $BENCH_RUNS; do
      if ! passed "$dir/$run.log"; then
        caught="$caught $run"
        reason=$(grep -m 1 'BENCH ERROR\|BENCH FAIL\|%Error\|%Fatal\|FATAL\|error:' "$dir/$run.log" | cut -c 1-150)
        say "  $name $run: ${reason:-no BENCH PASS}"
      fi
    done
  fi

  if [ -n "$caught" ]; then
    say "caught $name by the $expect in:$caught"
  else
    say "MISSED $name: no run fails"
    status=1
  fi
done

echo
echo "caught: $(grep -c '^caught' "$summary"), missed: $(grep -c '^MISSED' "$summary"), absent: $(grep -c '^absent' "$summary")" \
  | tee -a "$summary"
exit $status
