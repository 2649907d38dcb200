#!/bin/bash
# Runs the reset bench at each core clock period and judges the logs.
# usage: test_resets.sh pass|fail|coverage BENCH WORK "CASES" PERIOD...
set -uo pipefail

mode=$1
bench=$(realpath "$2")
shown_work=$3
work=$(realpath -m "$3")
read -r -a cases <<< "$4"
shift 4
periods=("$@")
# CI runs both targets, so the runs of one must stay well under a minute
limit=${RUN_LIMIT:-30}

if [ "${#cases[@]}" -eq 0 ] || [ "${#periods[@]}" -eq 0 ]; then
  echo "RESETS FAILED: no cases or no periods given"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

status=0
total=0
for period in "${periods[@]}"; do
  log="$work/run_$period.log"
  args=(+verilator+seed+1 "+period_ns=$period")
  if [ "$mode" = coverage ]; then
    args+=(+case=fabric_end +sweep_shift_ns=300)
  fi
  /usr/bin/time -f '%e' -o "$work/run_$period.time" "$bench" "${args[@]}" > "$log" 2>&1
  code=$?
  seconds=$(tail -1 "$work/run_$period.time")
  total=$(python3 -c "print(round($total + $seconds, 2))")
  echo "core_clk $period ns: $seconds s, $shown_work/run_$period.log"

  if [ $code -ne 0 ]; then
    echo "  the bench exited with code $code"
    status=1
    continue
  fi
  if grep -q 'Assertion failed' "$log"; then
    grep -m1 'Assertion failed' "$log"
    status=1
  fi
  shown=$(printf 'core_clk %.3f ns' "$period")
  if ! grep -qF "$shown" "$log"; then
    echo "  the log does not show $shown"
    status=1
    continue
  fi

  for name in "${cases[@]}"; do
    lines=$(grep "^case $name[ :]" "$log")
    if [ -z "$lines" ]; then
      echo "  case $name did not run"
      status=1
      continue
    fi
    sed 's/^/  /' <<< "$lines"
    case $mode in
      pass)
        grep -q "^case $name passes" <<< "$lines" || status=1
        ;;
      # on RTL with the fault, with the checks that failed
      fail)
        if ! grep -q "^case $name fails" <<< "$lines" || ! grep -q "^case $name check " <<< "$lines"; then
          echo "  case $name does not fail here, or names no check that failed"
          status=1
        fi
        ;;
      # the sweep moved off A's end must fail although every trial passes
      coverage)
        if ! grep -q "^case $name fails: every trial passed, but the sweep does not cover" <<< "$lines"; then
          echo "  case $name does not fail on coverage alone"
          status=1
        fi
        ;;
    esac
  done

  # Verilator's own lines start with "- "
  verdict=$(grep -v '^- ' "$log" | tail -1)
  echo "  $verdict"
  if [ "$mode" = pass ] && [ "$verdict" != "BENCH PASS" ]; then
    status=1
  elif [ "$mode" != pass ] && [[ "$verdict" != "BENCH FAIL"* ]]; then
    status=1
  fi
done

echo "${#periods[@]} runs in $total s"
if ! python3 -c "import sys; sys.exit(0 if $total < $limit else 1)"; then
  echo "the runs took $total s, the limit is $limit s"
  status=1
fi

case $mode in
  pass)
    [ $status -eq 0 ] && echo "BENCH PASS" || echo "BENCH FAIL"
    ;;
  fail)
    [ $status -eq 0 ] && echo "RESETS PASSED: every case fails here at every period" \
      || echo "RESETS FAILED: not every case fails here"
    ;;
  coverage)
    [ $status -eq 0 ] && echo "RESETS PASSED: the sweep off A's end fails on coverage" \
      || echo "RESETS FAILED: the sweep off A's end does not fail on coverage"
    ;;
esac
exit $status
