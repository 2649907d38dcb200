#!/bin/bash
# Bad-input test of the error mask cases on the fixed RTL: each case passes on
# the clean bench, and each broken copy of the bench, of its expected values
# or of the RTL fails with its own message.
# usage: SIMULATE="..." RTL_FILES="..." test_mask_cases.sh METAL_SOURCES WORK
set -uo pipefail

sources=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

bench="edec_tb_cut_cases.sv edec_tb_mask_cases.sv edec_tb_dma.sv edec_tb_receiver.sv edec_tb_cut.sv edec_tb_mask.sv edec_tb.sv"
cases="poll queue builder ended"
status=0

# copy of the bench and RTL in work/NAME, for the edits of one variant
copy() {
  mkdir -p "$work/$1/rtl"
  for file in $bench; do
    cp "$sources/tb/$file" "$work/$1/" || exit 1
  done
  for file in $RTL_FILES; do
    cp "$file" "$work/$1/rtl/" || exit 1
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

# one entry of a case array changed: array name, index, and a Python
# expression of the old value
edit_entry() {
  python3 - "$@" <<'PY' || exit 1
import re
import sys
path, name, index, change = sys.argv[1:]
text = open(path).read()
match = re.search(r"localparam [^\n]* " + name + r" \[(\d+)\] = '\{(.*?)\};", text, re.S)
if not match:
    print(f"TEST FAILED: no array {name} in {path}")
    sys.exit(1)
entries = list(re.finditer(r"(\d+)'h([0-9a-f]+)", match[2]))
entry = entries[int(index)]
width = int(entry[1])
old = int(entry[2], 16)
new = eval(change, {"old": old})
start = match.start(2) + entry.start()
end = match.start(2) + entry.end()
digits = (width + 3) // 4
text = text[:start] + f"{width}'h{new:0{digits}x}" + text[end:]
open(path, "w").write(text)
print(f"  {name}[{index}]: {old:x} -> {new:x}")
PY
}

# index of the first token of a case's array for the given stream and
# context range, after skip such tokens
token_index() {
  python3 - "$@" <<'PY' || exit 1
import re
import sys
path, name, stream, skip = sys.argv[1:]
text = open(path).read()
match = re.search(r"localparam [^\n]* " + name + r" \[(\d+)\] = '\{(.*?)\};", text, re.S)
values = [int(value, 16) for value in re.findall(r"44'h([0-9a-f]+)", match[2])]
chosen = [i for i, value in enumerate(values) if value >> 40 & 3 == int(stream) and value >> 32 & 0xFF < 254]
print(chosen[int(skip)])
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
  $SIMULATE edec_tb tb/models/*.sv $files +test=cut +case="$case" +seed=1 +period_ns=1.0 > "$work/$name.log" 2>&1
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
    grep -m1 'BENCH FAIL' "$work/$name.log" | cut -c1-260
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

# poll: a code-5 word expected where the model gives none
copy poll_due
edit_entry "$work/poll_due/edec_tb_mask_cases.sv" PollDue 1 "0x90005"
expect_fail poll_due poll "case poll: in 1 of 48 tries the status word was judged by the mask of the configuration behind its packet \(bad packet, code 5 hidden, then shown at phases [0-5]\)"

# poll: the word of a refused packet expected on another lane
copy poll_word
edit_entry "$work/poll_word/edec_tb_mask_cases.sv" PollDue 2 "old | 0x100"
expect_fail poll_word poll "case poll: in 1 of 48 tries .*refused packet, code 6 shown, then hidden at phases [0-5]\)"

# poll: every try sent at the same phase of both clocks (60 core cycles are 48
# fabric cycles at 1.0 ns), which is no sweep
copy poll_sweep
edit "$work/poll_sweep/edec_tb_mask.sv" "      edec_tb.u_cut.wait_idle(gap);" "      while (cycle() % 60 != 0) begin
        @(posedge edec_tb.core_clk);
      end"
expect_fail poll_sweep poll "case poll: the tries of kind .* hit phases [0-5 ]+ only, not all six of the poll"

# poll: phases counted the wrong way round
copy poll_phase
edit "$work/poll_phase/edec_tb_mask.sv" "phase = (anchor - int'(marker[k] % Phases) + Phases) % Phases;" \
  "phase = (int'(marker[k] % Phases) - anchor + Phases) % Phases;"
expect_fail poll_phase poll "case poll: try [0-9]+: phase [0-5] from its marker's cycle, but its status word left [0-9]+ cycles later than the soonest, so the phase count is wrong"

# poll: one value of try 5's group expected wrong
copy poll_token
edit_entry "$work/poll_token/edec_tb_mask_cases.sv" PollTokens \
  "$(token_index "$work/poll_token/edec_tb_mask_cases.sv" PollTokens 1 64)" "old ^ 3"
expect_fail poll_token poll "case poll: stream 1 try 5's group .* value 4: got"

# queue: the fill waits past the receiver's hold, so stream 0 is no longer held
copy queue_hold
edit "$work/queue_hold/edec_tb_mask.sv" "    edec_tb.u_cut.wait_idle(80);" "    edec_tb.u_cut.wait_idle(400);"
expect_fail queue_hold queue "case queue: first hold: stream 0 is not held at 8 status words .* so the status queue is not full and the case tests nothing"

# queue: the packet and configuration sent once stream 0 has its credits back
copy queue_late
edit "$work/queue_late/edec_tb_mask.sv" "    config_header = edec_tb.u_cut.words[edec_tb.u_cut.part_start[3] - 1];" \
  "    config_header = edec_tb.u_cut.words[edec_tb.u_cut.part_start[3] - 1];
    edec_tb.u_cut.wait_idle(400);"
expect_fail queue_late queue "case queue: first hold: the input took the configuration, lanes 1111, mask 20 at cycle [0-9]+, and stream 0 got its first credit back at cycle [0-9]+, so the configuration never waited behind a status word"

# queue: the word of the first hold expected on lane 3
copy queue_shown
edit "$work/queue_shown/edec_tb_mask.sv" "QueueShown = 32'h206;" "QueueShown = 32'h306;"
expect_fail queue_shown queue "case queue: first hold: 0 status words 00000306, expected 1"

# queue: a word of code 5 and type 0 taken as the second hold's packet, which the first hold raised twice
copy queue_hidden
edit "$work/queue_hidden/edec_tb_mask.sv" "QueueHidden = 32'h90005;" "QueueHidden = 32'h00005;"
expect_fail queue_hidden queue "case queue: second hold: 2 status words 00000005, expected none"

# queue: the receiver's hold is not started again
copy queue_again
edit "$work/queue_again/edec_tb_mask.sv" "    edec_tb.credit_hold = 1'b0;
    edec_tb.u_cut.wait_idle(2);
    edec_tb.credit_hold = 1'b1;" "    edec_tb.u_cut.wait_idle(2);"
expect_fail queue_again queue "case queue: stream 0's receiver did not hold its credits a second time"

# builder: the fabric reset comes after the receiver's hold
copy builder_late
edit "$work/builder_late/edec_tb_mask.sv" "    edec_tb.u_cut.wait_idle(20);
    fabric_reset();" "    edec_tb.u_cut.wait_idle(400);
    fabric_reset();"
expect_fail builder_late builder "case builder: stream 0 sent a word of code 1 or got a credit back before the configuration, so the case tests nothing"

# builder: the cut table packet's words sent by a DMA that is in reset
copy builder_dma
edit "$work/builder_dma/edec_tb_mask.sv" "    send_words(2);" "    edec_tb.u_dma.reset_seen = 1'b1;
    send_words(2);"
expect_fail builder_dma builder "case builder: the DMA was reset while sending part 2"

# builder: 10 cycles for stream 0's credits to come back
copy builder_credit
edit "$work/builder_credit/edec_tb_mask.sv" "CreditLimit = 4000;" "CreditLimit = 10;"
expect_fail builder_credit builder "case builder: builder: stream 0 got no credit back within 10 cycles"

# builder: two words of code 1 expected
copy builder_due
edit "$work/builder_due/edec_tb_mask.sv" "BuilderTruncated = 1;" "BuilderTruncated = 2;"
expect_fail builder_due builder "case builder: 1 status words of code 1, reason 3, expected 2"

# builder: one value of the group behind the new table expected wrong
copy builder_token
edit_entry "$work/builder_token/edec_tb_mask_cases.sv" BuilderTokens \
  "$(token_index "$work/builder_token/edec_tb_mask_cases.sv" BuilderTokens 0 7)" "old ^ 1"
expect_fail builder_token builder "case builder: stream 0 group behind the new table of 40 values value 7: got"

# ended: lane 0's group given 10 cycles to end
copy ended_wait
edit "$work/ended_wait/edec_tb_mask.sv" "wait_group(0, 0, 3000," "wait_group(0, 0, 10,"
expect_fail ended_wait ended "case ended: before the fabric reset, lane 0's group ends on its value_count: stream 0 group whose first packet holds all its values of 30 values has not ended 10 cycles on"

# ended: lane 1's distance error expected as code 3
copy ended_code
edit "$work/ended_code/edec_tb_mask.sv" "require_status(32'h102, 1," "require_status(32'h103, 1,"
expect_fail ended_code ended "case ended: 0 status words 00000103, expected 1: lane 1's group stopped on a distance error"

# ended: lane 3's first packet also its last, so no group is open at the reset
copy ended_open
python3 - "$work/ended_open/edec_tb_mask_cases.sv" <<'PY' || exit 1
import re
import sys
path = sys.argv[1]
text = open(path).read()
match = re.search(r"localparam [^\n]* EndedWords \[(\d+)\] = '\{(.*?)\};", text, re.S)
entries = list(re.finditer(r"64'h([0-9a-f]+)", match[2]))
index = 0
chosen = []
while index < len(entries):
    header = int(entries[index][1], 16)
    if header & 0xFF == 0x73:
        chosen.append(entries[index])
    index += 1 + (header >> 8 & 0xFFF)
if len(chosen) != 1:
    print("TEST FAILED: lane 3's first packet is not found once")
    sys.exit(1)
value = int(chosen[0][1], 16) | 0x80
start, end = match.start(2) + chosen[0].start(), match.start(2) + chosen[0].end()
open(path, "w").write(text[:start] + f"64'h{value:016x}" + text[end:])
PY
expect_fail ended_open ended "case ended: lane 3's group ended before the fabric reset, so the case has no open group beside the ended ones"

# ended: lane 3's abort expected with code 6
copy ended_abort
edit "$work/ended_abort/edec_tb_mask.sv" "require_status(32'h307, 1," "require_status(32'h306, 1,"
expect_fail ended_abort ended "case ended: 0 status words 00000306, expected 1: the fabric reset aborted lane 3's open group"

# ended: a code-7 word expected for lane 0's ended group
copy ended_kept
edit "$work/ended_kept/edec_tb_mask.sv" "require_status(32'h007, 0," "require_status(32'h007, 1,"
expect_fail ended_kept ended "case ended: 0 status words 00000007, expected 1: lane 0's group had sent all its values"

# ended: the status words of the case without lane 3's abort
copy ended_words
edit "$work/ended_words/edec_tb_mask.sv" "    expected.push_back(32'h307);
" ""
expect_fail ended_words ended "case ended: status words .*00000307.*, expected 00000102 00000204"

# ended: an RTL whose lanes abort a group that has already ended, which then
# sends a second end marker
copy ended_rtl
edit "$work/ended_rtl/rtl/edec_lane.sv" "        if (decoding) begin
          end_code <= END_ABORTED;" "        if (decoding || state == DROP) begin
          end_code <= END_ABORTED;"
expect_fail ended_rtl ended "case ended: stream [0-2] group after the fabric reset of [0-9]+ values ended with end marker 8[0-9a-f]{7} \(error, [0-9]+ values\) after 0 values"

# the verdicts of run_mask_cases.sh: a bench that does not run, and a case
# that passes where it must fail
if BENCH="$work/no_bench" eco/metal/run_mask_cases.sh "$work/verdicts" ended:pass > "$work/verdict_missing.log" 2>&1; then
  echo "TEST FAILED: run_mask_cases.sh passes without a bench"
  status=1
else
  echo "ok: run_mask_cases.sh fails without a bench"
  grep -m1 'case ended' "$work/verdict_missing.log"
fi
files=""
for file in $bench; do
  files="$files $work/clean/$file"
done
for file in $RTL_FILES; do
  files="$files $work/clean/rtl/$(basename "$file")"
done
if BENCH="$SIMULATE edec_tb tb/models/*.sv $files" eco/metal/run_mask_cases.sh "$work/verdicts" builder:fail \
  > "$work/verdict_pass.log" 2>&1; then
  echo "TEST FAILED: run_mask_cases.sh accepts a case that passes where it must fail"
  status=1
else
  echo "ok: run_mask_cases.sh fails on a case that passes where it must fail"
  grep -m1 'case builder' "$work/verdict_pass.log"
fi

[ $status -eq 0 ] && echo "MASK CASES TEST PASSED"
exit $status
