#!/bin/bash
# Bad-input test of the cut run's fault case: the clean bench passes, and
# each broken copy of the bench fails with its own message. Every copy runs
# the case with release 1.1's timing (--late-start), which the released RTL
# gets through; the case as it stands fails there on lane 0's new group,
# before most of these checks are reached.
# usage: SIMULATE="..." RTL_FILES="..." test_cut_fault.sh ECO2_SOURCES WORK
set -uo pipefail

sources=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

bench="edec_tb_cut_cases.sv edec_tb_dma.sv edec_tb_receiver.sv edec_tb_cut.sv edec_tb.sv"
status=0

# copy of the bench in work/NAME, for the edits of one variant, with the
# case data of the given generator options
copy() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  for file in $bench; do
    cp "$sources/tb/$file" "$work/$name/"
  done
  python3 eco/gen_cut_cases.py --model "$sources/model" --late-start "$@" \
    --out "$work/$name/edec_tb_cut_cases.sv" > /dev/null || exit 1
}

# one edit of a file, which must match exactly once
edit() {
  local file=$1 from=$2 to=$3
  if [ "$(grep -cF -- "$from" "$file")" != 1 ]; then
    echo "TEST FAILED: '$from' is not found exactly once in $file"
    exit 1
  fi
  python3 - "$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new))
PY
}

run() {
  local name=$1 files=""
  shift
  for file in $bench; do
    files="$files $work/$name/$file"
  done
  $SIMULATE edec_tb tb/models/*.sv $RTL_FILES $files +test=cut +case=fault +seed=1 "$@" > "$work/$name.log" 2>&1
}

# a broken variant must end in BENCH FAIL with the given message
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  run "$name" "$@"
  if grep -q '^BENCH PASS' "$work/$name.log" || ! grep -q 'BENCH FAIL' "$work/$name.log"; then
    echo "TEST FAILED: $name does not fail"
    status=1
  elif ! grep -qE -- "$pattern" "$work/$name.log"; then
    echo "TEST FAILED: $name fails, but not with '$pattern':"
    grep -m1 'BENCH FAIL' "$work/$name.log"
    status=1
  else
    echo "ok: $name fails"
    grep -m1 'BENCH FAIL' "$work/$name.log" | cut -c1-220
  fi
}

# clean copy
copy clean
run clean
if grep -q '^BENCH PASS' "$work/clean.log" && ! grep -q 'BENCH FAIL' "$work/clean.log"; then
  echo "ok: clean passes"
else
  echo "TEST FAILED: the clean bench does not pass (see $work/clean.log)"
  exit 1
fi

# one value of lane 1's new group expected wrong
copy token
python3 - "$work/token/edec_tb_cut_cases.sv" <<'PY'
import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index("FaultTokens")
tokens = list(re.compile(r"44'h([0-9a-f]{11})").finditer(text, start))
# part 1, stream 1, value tokens: the 200th
chosen = [match for match in tokens if int(match[1], 16) >> 40 == 0b0101
          and (int(match[1], 16) >> 32) & 0xFF < 254][199]
value = int(chosen[1], 16) ^ 1
text = text[:chosen.start()] + f"44'h{value:011x}" + text[chosen.end():]
open(path, "w").write(text)
PY
expect_fail token "stream 1 new group of 600 values value 199: got"

# the lane 2 group that ended normally required to end aborted
copy ending
edit "$work/ending/edec_tb_cut.sv" "n < 2 ? END_ABORTED : END_EITHER" "END_ABORTED"
expect_fail ending "stream 2 old group of 8 values ended normally .*must end aborted"

# fabric reset after the credits came back
copy held
expect_fail held "holds no end marker before the fabric reset" +reset_wait=400

# lane 2's last group sent ahead of the second table
copy barrier --early-group
expect_fail barrier "stream 2 group behind the barrier of 100 values sent its first value .* so the second table was taken early"

# room judged after packets of 1 word, which can leave 3 entries or fewer reserved
copy room
edit "$work/room/edec_tb_cut.sv" "if (length + int'(header[6]) >= 4) begin" "if (length + int'(header[6]) >= 1) begin"
expect_fail room "bs_room [01]+ in the cycle after a group packet of 1 words"

# code 6 expected where code 7 is due
copy status
edit "$work/status/edec_tb_cut.sv" "word = 32'h7 | 32'(n) << 8;" "word = 32'h6 | 32'(n) << 8;"
expect_fail status "0 status words 00000006, but stream 0's old group ended aborted"

# a wait too short for part 1 ends in a failure, not a hang
copy timeout
edit "$work/timeout/edec_tb_cut.sv" "wait_streams(n, 3, 8000," "wait_streams(n, 3, 100,"
expect_fail timeout "part 1: stream 0 ended [0-2] of 3 groups in 100 cycles"

# the configuration packet sent ahead of lane 0's new group
copy config --config-ahead
expect_fail config "stream [1-3] new group of [0-9]+ values sent its first value at cycle [0-9]+, before lane 0's new group, .* so the configuration packet behind that group was taken early"

[ $status -eq 0 ] && echo "CUT FAULT CASE TEST PASSED"
exit $status
