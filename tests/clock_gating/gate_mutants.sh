#!/bin/bash
# usage: gate_mutants.sh WORK CASE.sed...
# with SIM (a command taking -f FILES and plusargs), BENCH_FILES, GATING_FILES,
# BENCH_RUNS and GATING_RUNS from the environment

set -u
work=$1
shift
mkdir -p "$work"
summary=$work/summary.txt
: > "$summary"
status=0

say() {
  echo "$*" | tee -a "$summary"
}

# first line that tells why a run failed
why() {
  grep -m 1 'BENCH ERROR\|BENCH FAIL\|%Error\|%Fatal\|FATAL\|error:' "$1" | cut -c 1-160
}

# passes exactly when the last line other than the simulator's is BENCH PASS
passed() {
  grep -v '^- ' "$1" | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' "$1"
}

for case in "$@"; do
  name=$(basename "$case" .sed)
  gate=$(sed -n 's/^# gate //p' "$case")
  expect=$(sed -n 's/^# expect //p' "$case")
  if [ -z "$gate" ] || { [ "$expect" != monitors ] && [ "$expect" != bench ]; }; then
    say "FAIL $name: no '# gate' or '# expect monitors|bench' line"
    status=1
    continue
  fi

  # the gate's own instance, found in the RTL by its last name
  instance=${gate##*.}
  if ! grep -q "^ *btb_clock_gate $instance (" rtl/*.sv; then
    say "absent $name: $gate is not in this RTL"
    continue
  fi

  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i -f "$case" "$dir"/rtl/*.sv
  if diff -rq rtl "$dir/rtl" > /dev/null; then
    say "FAIL $name: the case changes nothing in this RTL"
    status=1
    continue
  fi
  diff -r rtl "$dir/rtl" > "$dir/change.diff"

  if [ "$expect" = monitors ]; then
    files=$GATING_FILES
    runs=$GATING_RUNS
    plusargs=+clock_gating
  else
    files=$BENCH_FILES
    runs=$BENCH_RUNS
    plusargs=
  fi
  sed "s#^rtl/#$dir/rtl/#" "$files" > "$dir/files.f"

  caught=
  for run in $runs; do
    log=$dir/$run.log
    timeout 600 $SIM -f "$dir/files.f" +test=$run $plusargs > "$log" 2>&1
    if ! passed "$log"; then
      # a monitor case counts only a failure of the monitors' own rules
      if [ "$expect" = monitors ] && ! grep -q 'BENCH ERROR.*\(clock edge in the idle window\|half-load window\)' "$log"; then
        continue
      fi
      caught="$caught $run"
      reason=$(why "$log")
      [ -n "$reason" ] || reason="no BENCH PASS"
      say "  $name $run: $reason"
    fi
  done
  if [ -n "$caught" ]; then
    say "caught $name by the $expect in:$caught"
  else
    say "MISSED $name: every run passes"
    status=1
  fi
done

echo
grep -c '^caught' "$summary" | xargs echo "caught:"
grep -c '^MISSED' "$summary" | xargs echo "missed:"
grep -c '^absent' "$summary" | xargs echo "absent:"
exit $status
