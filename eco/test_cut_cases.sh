#!/bin/bash
# Bad-input test of the cut run's cut cases on the patched RTL: each case
# passes on the clean bench, and each broken copy of the bench or RTL fails
# with its own message
# usage: SIMULATE="..." RTL_FILES="..." test_cut_cases.sh ECO2_SOURCES WORK
set -uo pipefail

sources=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

bench="edec_tb_cut_cases.sv edec_tb_dma.sv edec_tb_receiver.sv edec_tb_cut.sv edec_tb.sv"
cases="middle count lanes earlier rest mask room fabric core disable full"
status=0

# copy of the bench and RTL in work/NAME, for the edits of one variant
copy() {
  mkdir -p "$work/$1/rtl"
  for file in $bench; do
    cp "$sources/tb/$file" "$work/$1/"
  done
  for file in $RTL_FILES; do
    cp "$file" "$work/$1/rtl/"
  done
}

# one edit of a file, which must match exactly once
edit() {
  python3 - "$@" <<'PY' || exit 1
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    print(f"TEST FAILED: '{old}' is not found exactly once in {path}")
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
}

run() {
  local name=$1 case=$2 files=""
  for file in $bench; do
    files="$files $work/$name/$file"
  done
  for file in $RTL_FILES; do
    files="$files $work/$name/rtl/$(basename "$file")"
  done
  $SIMULATE edec_tb tb/models/*.sv $files +test=cut +case="$case" +seed=1 > "$work/$name.log" 2>&1
}

# a broken variant must end in BENCH FAIL with the given message
expect_fail() {
  local name=$1 case=$2 pattern=$3
  run "$name" "$case"
  if grep -q '^BENCH PASS' "$work/$name.log" || ! grep -q 'BENCH FAIL' "$work/$name.log"; then
    echo "TEST FAILED: $name does not fail"
    status=1
  elif ! grep -qE -- "$pattern" "$work/$name.log"; then
    echo "TEST FAILED: $name fails, but not with '$pattern':"
    grep -m1 'BENCH FAIL' "$work/$name.log"
    status=1
  else
    echo "ok: $name fails"
    grep -m1 'BENCH FAIL' "$work/$name.log" | cut -c1-240
  fi
}

# clean copy, one run a case
copy clean
for case in $cases; do
  run clean "$case"
  mv "$work/clean.log" "$work/clean_$case.log"
  if grep -q '^BENCH PASS' "$work/clean_$case.log" && ! grep -q 'BENCH FAIL' "$work/clean_$case.log"; then
    echo "ok: $case passes"
  else
    echo "TEST FAILED: case $case does not pass on the clean bench (see $work/clean_$case.log)"
    exit 1
  fi
done

# a cut marker one value short in the model's tokens
copy marker
python3 - "$work/marker/edec_tb_cut_cases.sv" <<'PY'
import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index("MiddleTokens")
match = re.compile(r"44'h2fe80000047").search(text, start)
text = text[:match.start()] + "44'h2fe80000046" + text[match.end():]
open(path, "w").write(text)
PY
expect_fail marker middle "stream 2 cut group of 71 values ended with end marker 80000047 \(error, 71 values\), expected end marker 80000046"

# one code-8 word more required than the cut sends
copy status
edit "$work/status/edec_tb_cut.sv" "require_status(32'h208, 1," "require_status(32'h208, 2,"
expect_fail status middle "1 status words 00000208, expected 2"

# the multiset without lane 1's code 8
copy multiset
edit "$work/multiset/edec_tb_cut.sv" "expected = '{32'h007, 32'h108};" "expected = '{32'h007};"
expect_fail multiset fabric "status words 00000(108|007) 00000(108|007), expected 00000007\$"

# the new group on lane 1 not waited for, with no tail
copy settle
edit "$work/settle/edec_tb_cut.sv" "wait_group(1, 1, 3000, \"lane 1 takes a new group after the refused packets\");" ""
edit "$work/settle/edec_tb_cut.sv" "localparam int TailCycles = 200;" "localparam int TailCycles = 0;"
expect_fail settle rest "stream 1 new group after the refused packets of 50 values has not ended"

# room required low after a group packet of 3 entries
copy room
edit "$work/room/edec_tb_cut.sv" "if (length + int'(header[6]) >= 4) begin" "if (length + int'(header[6]) >= 3) begin"
expect_fail room room "bs_room 1111 in the cycle after a group packet of 2 words \(3 entries\) to lane 1"

# room required low after the probe's first packet
copy probe
edit "$work/probe/edec_tb_cut.sv" "probe_levels = '{1'b1, 1'b0};" "probe_levels = '{1'b0, 1'b0};"
expect_fail probe room "bs_room 1111 in the cycle after the lane 1 packet, 2 words, first of 150 values on an idle lane, expected bit 1 at 0"

# room required low with every lane idle
copy idle
edit "$work/idle/edec_tb_cut.sv" "if (edec_tb.bs_room !== 4'hf) begin" "if (edec_tb.bs_room !== 4'h7) begin"
expect_fail idle middle "bs_room is 1111 with every lane idle"

# lane 3's whole group ended before the barrier is sent
copy earlier
edit "$work/earlier/edec_tb_cut.sv" "    send(1);
    wait_group(3, 1," "    wait_group(3, 0, 3000, \"\");
    send(1);
    wait_group(3, 1,"
expect_fail earlier earlier "whole group ahead of the open one of 90 values ended at cycle [0-9]+, before the barrier reached the input at cycle [0-9]+, so the case tests nothing"

# fabric reset after stream 0's credits came back
copy fabric
edit "$work/fabric/edec_tb_cut.sv" "wait_group(1, 0, 2000, \"before the fabric reset, the barrier cuts lane 1's group\");" "wait_group(1, 0, 2000, \"before the fabric reset, the barrier cuts lane 1's group\"); wait_idle(400);"
expect_fail fabric fabric "stream 0 is not held before the fabric reset: .* so the case tests nothing"

# core reset after stream 2's credits came back
copy core
edit "$work/core/edec_tb_cut.sv" "wait_group(3, 0, 2000, \"before the core reset, the barrier cuts lane 3's group\");" "wait_group(3, 0, 2000, \"before the core reset, the barrier cuts lane 3's group\"); wait_idle(400);"
expect_fail core core "stream 2 is not held before the core reset: .* so the case tests nothing"

# barrier judged after lane 1's credits came back
copy full
edit "$work/full/edec_tb_cut.sv" "wait_held(1, 2000, \"lane 1 stalls ahead of the barrier\");" "wait_held(1, 2000, \"\"); wait_idle(400);"
expect_fail full full "lane 1 is not held with its room taken when the barrier comes: .* so the case tests nothing"

# stream 2 waited on for 8 tokens in the fabric case, where it sends none
copy held
edit "$work/held/edec_tb_cut.sv" "wait_held(0, 2000," "wait_held(2, 2000,"
expect_fail held fabric "stream 2 sent 0 tokens in 2000 cycles, not the 8 that its credits allow"

# the monitor not moved on at the core reset
copy skip
edit "$work/skip/edec_tb_cut.sv" "    skip_segment(0);" ""
expect_fail skip core "stream 2 cut group held at the core reset of 256 values value [0-9]+: got"

# RTL: the cut no longer waits for room in a full FIFO
copy overflow
edit "$work/overflow/rtl/edec_packet_parse.sv" "open != '0 && (open & fifo_full) == '0;" "open != '0;"
expect_fail overflow full "stream 0 short cut group of 7 values ended at cycle [0-9]+, before stream 1 got a credit back \(cycle -1\) to make room in lane 1's full FIFO, so the cut did not wait for every cut lane"

# RTL: a cut entry's pop frees room like a reserved entry
copy free
edit "$work/free/rtl/edec_packet_room.sv" "if (counted_pop && pop_cut[lane]) begin" "if (1'b0) begin"
expect_fail free room "bs_room (is [01]+ after lane 1's 5 cut groups ended|[01]+ stayed low for [0-9]+ fabric cycles before the lane 1 packet)"

[ $status -eq 0 ] && echo "CUT CASES TEST PASSED"
exit $status
