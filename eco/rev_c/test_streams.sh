#!/bin/bash
# One run of the stream port bench, each named case held to its verdict.
# usage: test_streams.sh BENCH LOG PERIOD_NS CASE=pass|CASE=fail[:TEXT]... [-- PLUSARG...]
set -uo pipefail

bench=$1
log=$2
period=$3
shift 3
expect=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  expect+=("$1")
  shift
done
[ $# -gt 0 ] && shift
if [ "${#expect[@]}" -eq 0 ]; then
  echo "STREAMS FAILED: no case named"
  exit 1
fi

names=()
for item in "${expect[@]}"; do
  names+=("${item%%=*}")
done
list=$(IFS=,; echo "${names[*]}")

mkdir -p "$(dirname "$log")"
rm -f "$log" "$log.time"
/usr/bin/time -f '%e' -o "$log.time" "$bench" +verilator+seed+1 +period_ns="$period" +cases="$list" "$@" > "$log" 2>&1
echo "run time $(tail -1 "$log.time" 2>/dev/null || echo unknown) s, log $log"

status=0
if ! grep -qF "core_clk $(printf '%.3f' "$period") ns" "$log"; then
  echo "not run at core_clk $period ns"
  status=1
fi
if grep -q 'Assertion failed' "$log"; then
  grep -m1 'Assertion failed' "$log"
  status=1
fi

# a case expected to fail must give TEXT in its message
failing=0
for item in "${expect[@]}"; do
  name=${item%%=*}
  rest=${item#*=}
  verdict=${rest%%:*}
  text=""
  [[ $rest == *:* ]] && text=${rest#*:}
  line=$(grep -m1 -E "^case $name (passes|fails)" "$log")
  if [ -z "$line" ]; then
    echo "case $name did not run"
    status=1
    continue
  fi
  echo "$line"
  if [ "$verdict" = pass ]; then
    [ "$line" = "case $name passes" ] || { echo "  expected case $name to pass"; status=1; }
  else
    failing=$((failing + 1))
    if [[ $line != "case $name fails: "* ]]; then
      echo "  expected case $name to fail"
      status=1
    elif [ -n "$text" ] && [[ $line != *"$text"* ]]; then
      echo "  expected the failure to give: $text"
      status=1
    fi
  fi
done

# the bench's own last line, ahead of the simulator's closing report
last=$(grep -v '^- ' "$log" | tail -1)
if [ "$failing" -eq 0 ]; then
  [ "$last" = "BENCH PASS" ] || { echo "last line: ${last:-none}, expected BENCH PASS"; status=1; }
else
  [[ $last == "BENCH FAIL "* ]] || { echo "last line: ${last:-none}, expected BENCH FAIL"; status=1; }
fi

if [ $status -eq 0 ]; then
  echo "STREAMS PASSED: ${#expect[@]} cases as expected at core_clk $period ns"
else
  echo "STREAMS FAILED: see $log"
fi
exit $status
