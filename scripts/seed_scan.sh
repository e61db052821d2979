#!/bin/bash
# usage: seed_scan.sh WORK FIRST LAST JOBS COMMAND...
# runs COMMAND +test=mixed +seed=N and COMMAND +test=mixed +overlap +seed=N
# for every seed N from FIRST to LAST, JOBS at a time. an argument @SEED@ of
# COMMAND is replaced by N.

set -u

# one run, called back through xargs with the seed and variant last
if [ "${1:-}" = --one ]; then
  work=$2
  seed=${@: -2:1}
  variant=${@: -1}
  command=("${@:3:$#-4}")
  command=("${command[@]//@SEED@/$seed}")
  extra=
  [ "$variant" = overlap ] && extra=+overlap
  log=$work/$variant-$seed.log
  timeout 600 "${command[@]}" +test=mixed $extra +seed=$seed +period_ns=1.25 > "$log" 2>&1
  code=$?
  if grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' "$log" \
     && ! grep -qi 'assertion failed' "$log" && [ $code = 0 ]; then
    echo "pass $variant $seed"
  else
    echo "FAIL $variant $seed exit $code $(grep -m 1 -i 'BENCH ERROR\|BENCH FAIL\|%Error\|%Fatal\|assertion failed' "$log")"
  fi
  exit 0
fi

work=$1 first=$2 last=$3 jobs=$4
shift 4
if [ $# -eq 0 ] || [ "$first" -gt "$last" ]; then
  echo "SEED SCAN FAIL no command or no seeds"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

for seed in $(seq "$first" "$last"); do
  echo "$seed mixed"
  echo "$seed overlap"
done | xargs -P "$jobs" -L 1 "$0" --one "$work" "$@" > "$work/verdicts.txt"

sort -k2,2 -k3n "$work/verdicts.txt" -o "$work/verdicts.txt"
runs=$(wc -l < "$work/verdicts.txt")
failed=$(grep -c '^FAIL' "$work/verdicts.txt")
expected=$(( 2 * (last - first + 1) ))
grep '^FAIL' "$work/verdicts.txt"
if [ "$runs" -ne "$expected" ]; then
  echo "SEED SCAN FAIL $runs verdicts for $expected runs"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "SEED SCAN FAIL $failed of $runs runs, seeds $first to $last of mixed and mixed +overlap"
  exit 1
fi
echo "SEED SCAN PASS $runs runs, seeds $first to $last of mixed and mixed +overlap"
