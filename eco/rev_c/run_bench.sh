#!/bin/bash
# The sign-off bench's runs of a design file on one Verilator build.
# usage: run_bench.sh DESIGN_JSON BENCH SOURCES WORK
# Each run's log goes to WORK/NAME.log, its verdict, time and FIGURE lines
# to WORK/runs.txt. Exits 1 if a run fails, an assertion fires, or the runs
# together take 40 s or more.
set -uo pipefail

design=$1
bench=$(realpath "$2")
sources=$3
work=$(realpath -m "$4")
limit=${RUN_LIMIT:-40}
rm -rf "$work"
mkdir -p "$work"

mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ "${#runs[@]}" -eq 0 ]; then
  echo "RUNS FAILED: no plusargs in $design"
  exit 1
fi

status=0
total=0
: > "$work/runs.txt"
for args in "${runs[@]}"; do
  name=$(sed -n 's/.*+test=\([a-z_0-9]*\).*/\1/p' <<< "$args")
  log="$work/$name.log"

  # the bench reads tests/cases from the folder it runs in
  # shellcheck disable=SC2086
  (cd "$sources" && /usr/bin/time -f '%e' -o "$work/$name.time" "$bench" +verilator+seed+1 $args) > "$log" 2>&1
  seconds=$(tail -1 "$work/$name.time")
  total=$(python3 -c "print(round($total + $seconds, 2))")

  verdict=FAIL
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  fi
  fired=$(grep -c 'Assertion failed' "$log")
  if [ "$verdict" != PASS ] || [ "$fired" != 0 ]; then
    status=1
    grep -m1 -E 'BENCH FAIL|Assertion failed' "$log" || echo "no verdict in $log"
  fi
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | paste -sd ' ' -)
  echo "$name $verdict assertions=$fired seconds=$seconds ${figures}" | tee -a "$work/runs.txt"
done

echo "${#runs[@]} runs in $total s"
if python3 -c "import sys; sys.exit(0 if $total < $limit else 1)"; then
  :
else
  echo "RUNS FAILED: the runs took $total s, the limit is $limit s"
  status=1
fi
[ $status -eq 0 ] && echo "RUNS PASSED: ${#runs[@]} runs, no failure, no assertion fired"
exit $status
