#!/bin/bash
# Runs error mask cases of the cut run and judges each log. CASE:pass must end
# in BENCH PASS, and CASE:fail in BENCH FAIL with the case's own message.
# usage: BENCH="command and options" run_mask_cases.sh LOG_DIR CASE:pass|CASE:fail ...
set -uo pipefail

logs=$1
shift
mkdir -p "$logs"
status=0

# each case's message where the term of the fix that it tests is missing
declare -A message=(
  [poll]='case poll: in [0-9]+ of 48 tries the status word was judged by the mask of the configuration behind its packet'
  [queue]='case queue: first hold: 0 status words 00000206, expected 1, .*; second hold: 1 status words 00090005, expected none'
  [builder]='case builder: 0 status words of code 1, reason 3, expected 1'
)

for spec in "$@"; do
  case=${spec%%:*}
  verdict=${spec#*:}
  log=$logs/$case.log
  /usr/bin/time -f '%e' -o "$log.time" $BENCH +test=cut +case="$case" +seed=1 +period_ns=1.0 > "$log" 2>&1
  grep -E '^poll case|core cycle +[0-9]+  (first hold|second hold|builder): |status word 0003|group (whose|stopped|open at)' "$log" \
    | cut -c1-200
  seconds=$(tail -1 "$log.time")
  passed=0
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    passed=1
  fi

  case $verdict in
    pass)
      if [ $passed = 1 ]; then
        echo "case $case: passes ($seconds s, log $log)"
      else
        echo "case $case: FAILS ($seconds s, log $log)"
        grep -m1 'BENCH FAIL' "$log" || echo "  no verdict in $log"
        status=1
      fi
      ;;
    fail)
      pattern=${message[$case]:-}
      if [ -z "$pattern" ]; then
        echo "case $case: no failure message is known for it"
        status=1
      elif [ $passed = 1 ] || ! grep -q 'BENCH FAIL' "$log"; then
        echo "case $case: passes, but it must fail on this RTL (log $log)"
        status=1
      elif ! grep -qE -- "BENCH FAIL .*$pattern" "$log"; then
        echo "case $case: fails, but not with its own message (log $log):"
        grep -m1 'BENCH FAIL' "$log"
        status=1
      else
        echo "case $case: fails as it must ($seconds s, log $log)"
        grep -m1 'BENCH FAIL' "$log"
      fi
      ;;
    *)
      echo "unknown verdict '$verdict' for case $case"
      status=1
      ;;
  esac
done
exit $status
