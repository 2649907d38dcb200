#!/bin/bash
# Fault test of the lane's underrun_held assertion: on each faulty copy of
# revision C's moved check, the sign-off runs in Verilator with assertions on
# must fail with underrun_held firing. A clean copy with a count of the VALUE
# cycles that follow VALUE shows how often the assertion is armed, and must
# pass with no assertion fired.
# usage: VERILATOR="..." MODELS="..." RTL_FILES="..." BENCH_FILES="..." \
#   test_underrun_held.sh DESIGN_JSON REV_C_SOURCES WORK [FAULT...]
# FAULT is live, every, registered, alone or extra (all five by default).
# Each copy is built afresh in WORK/NAME; the rest of WORK is left alone.
set -uo pipefail

design=$1
sources=$2
work=$3
shift 3
faults=${*:-live every registered alone extra}
here=$(dirname "$0")
mkdir -p "$work"
work=$(realpath "$work")
status=0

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

# copy NAME: revision C's RTL in work/NAME/rtl
copy() {
  rm -rf "${work:?}/$1"
  mkdir -p "$work/$1/rtl"
  for file in $RTL_FILES; do
    cp "$file" "$work/$1/rtl/" || exit 1
  done
}

# build NAME: the bench on work/NAME/rtl, then every sign-off run; sets verdict
build() {
  local name=$1 files=""
  for file in $RTL_FILES; do
    files="$files $work/$name/rtl/$(basename "$file")"
  done
  echo "$name:"
  diff "$sources/rtl/edec_lane.sv" "$work/$name/rtl/edec_lane.sv" | grep '^[<>]' | sed 's/^/  /'
  # shellcheck disable=SC2086
  $VERILATOR --top-module edec_tb --Mdir "$work/$name/obj" -o bench $MODELS $files $BENCH_FILES \
    > "$work/$name/build.log" 2>&1 || { tail -20 "$work/$name/build.log"; echo "TEST FAILED: $name does not build"; exit 1; }

  "$here/run_bench.sh" "$design" "$work/$name/obj/bench" "$sources" "$work/$name/runs" > "$work/$name/runs.log" 2>&1
  verdict=$?
}

# fired NAME: each run's verdict and the firings of both lane assertions
fired() {
  local log run
  for log in "$work/$1/runs/"*.log; do
    run=$(basename "$log" .log)
    printf '  %-13s %s  underrun_held %d  underrun_rule %d\n' "$run" \
      "$(grep -m1 -oE '^BENCH (PASS|FAIL)' "$log" || echo 'no verdict')" \
      "$(grep -c 'Assertion failed in .*\.underrun_held' "$log")" \
      "$(grep -c 'Assertion failed in .*\.underrun_rule' "$log")"
  done
}

# Clean copy that counts, per lane, the VALUE cycles after VALUE, where
# underrun_held is checked, and the fewest bits left in the window past the
# token's own in those cycles. A check recomputed from the live window would
# change only where that margin goes below zero.
copy clean
edit "$work/clean/rtl/edec_lane.sv" "endmodule" "  int   held_cycles = 0;
  int   held_margin = 999;
  logic value_last;

  always @(posedge gated_clk) begin
    if (!reset && state == VALUE && value_last) begin
      held_cycles++;
      if (int'(window_count) - int'(code_length) - int'(hybrid_count) < held_margin) begin
        held_margin = int'(window_count) - int'(code_length) - int'(hybrid_count);
      end
    end
    value_last <= !reset && state == VALUE;
  end

  final \$display(\"HELD lane %0d: %0d cycles, margin %0d\", LANE, held_cycles, held_margin);

endmodule"
build clean
echo "  run           VALUE cycles after VALUE, fewest window bits past the token (999: none), lanes 0 to 3"
for log in "$work/clean/runs/"*.log; do
  printf '  %-13s %s\n' "$(basename "$log" .log)" \
    "$(sed -n 's/^HELD lane [0-3]: \([0-9]*\) cycles, margin \(-*[0-9]*\)/\1 (\2)/p' "$log" | paste -sd ' ' -)"
done
if [ $verdict -ne 0 ] || grep -q 'Assertion failed' "$work/clean/runs/"*.log; then
  echo "TEST FAILED: the clean copy does not pass every run with no assertion fired"
  fired clean
  exit 1
fi
if ! grep -qE '^HELD lane [0-3]: [1-9]' "$work/clean/runs/"*.log; then
  echo "TEST FAILED: no run has a VALUE cycle after VALUE, so underrun_held is never checked"
  exit 1
fi
echo "ok: every run passes on the clean copy with no assertion fired"

# mutant NAME: the edited copy must fail its runs with underrun_held firing
mutants=0
caught=0
mutant() {
  local name=$1
  mutants=$((mutants + 1))
  build "$name"
  fired "$name"
  if grep -q 'Assertion failed in .*\.underrun_held' "$work/$name/runs/"*.log && [ $verdict -ne 0 ]; then
    echo "ok: underrun_held fires on $name"
    grep -h -m1 'Assertion failed in .*\.underrun_held' "$work/$name/runs/"*.log | head -1 | sed 's/^/  /'
    caught=$((caught + 1))
  elif [ $verdict -eq 0 ]; then
    echo "not caught: every run passes on $name with no assertion fired"
    status=1
  else
    echo "not caught by underrun_held: $name fails the runs with"
    grep -h -m1 -E 'Assertion failed|BENCH FAIL' "$work/$name/runs/"*.log | sed 's/^/  /'
    status=1
  fi
}

# The whole check compared in VALUE from the registered code length and
# extra-bit count, against the live window count, which has lost the token's
# own bits from the second VALUE cycle on.
if [[ " $faults " == *" live "* ]]; then
copy live
edit "$work/live/rtl/edec_lane.sv" \
  "  assign token_underrun = code_past_end || (!token_overflow && {3'd0, hybrid_count} > code_room);" \
  "  assign token_underrun = {4'd0, code_length} > window_count ||
    (!token_overflow && {2'd0, code_length} + {3'd0, hybrid_count} > window_count);"
mutant live
fi

# The code length's part registered in every cycle, not only in SYMBOL.
if [[ " $faults " == *" every "* ]]; then
copy every
edit "$work/every/rtl/edec_lane.sv" "      code_past_end  <= 1'b0;
      code_room      <= '0;
" ""
edit "$work/every/rtl/edec_lane.sv" "      code_past_end  <= {4'd0, code_length} > window_count;
      code_room      <= window_count - {4'd0, code_length};
    end
  end
" "    end
  end

  always_ff @(posedge gated_clk) begin
    code_past_end <= {4'd0, code_length} > window_count;
    code_room     <= window_count - {4'd0, code_length};
  end
"
mutant every
fi

# The moved check registered in every cycle, so that VALUE sees it one cycle
# late. The first assertion to fire stops a Verilator run.
registered() {
  copy "$1"
  edit "$work/$1/rtl/edec_lane.sv" \
    "  assign token_underrun = code_past_end || (!token_overflow && {3'd0, hybrid_count} > code_room);" \
    "  always_ff @(posedge gated_clk) begin
    token_underrun <= !reset && (code_past_end || (!token_overflow && {3'd0, hybrid_count} > code_room));
  end"
}
if [[ " $faults " == *" registered "* ]]; then
  registered registered
  mutant registered
fi

# The same fault with underrun_rule taken out of the copy, so that the run
# goes on to the cycles that only underrun_held judges.
if [[ " $faults " == *" alone "* ]]; then
  registered alone
  python3 - "$work/alone/rtl/edec_lane.sv" <<'PY' || exit 1
import re, sys
path = sys.argv[1]
text = open(path).read()
rule = re.compile(r"  underrun_rule : assert property.*?;\n\n", re.S)
if len(rule.findall(text)) != 1:
    print(f"TEST FAILED: underrun_rule is not found exactly once in {path}")
    sys.exit(1)
open(path, "w").write(rule.sub("", text))
PY
  mutant alone
fi

# The compare fed by the symbol memory's live extra-bit count instead of the
# count registered in SYMBOL, as before the lane patch.
if [[ " $faults " == *" extra "* ]]; then
  copy extra
  edit "$work/extra/rtl/edec_lane.sv" \
    "  assign token_underrun = code_past_end || (!token_overflow && {3'd0, hybrid_count} > code_room);" \
    "  assign token_underrun = code_past_end || (!token_overflow && {3'd0, symbol_extra} > code_room);"
  mutant extra
fi

if [ $status -eq 0 ]; then
  echo "UNDERRUN HELD TEST PASSED: underrun_held fires on $caught of $mutants faulty copies"
else
  echo "UNDERRUN HELD TEST FAILED: underrun_held fires on $caught of $mutants faulty copies"
fi
exit $status
