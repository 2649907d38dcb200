#!/bin/bash
# Fault test of the cut run's overflow case (DR-30): on a copy of revision
# C's RTL whose underrun check is formed in COMPARE, from found_length and
# that cycle's window_count, the cut run fails with code 4 where code 8 is
# due, and with assertions on, underrun_rule fires. Revision C's RTL and the
# fixed RTL pass the same run.
# usage: VERILATOR="..." MODELS="..." RTL_FILES="..." BENCH_FILES="..." \
#   test_overflow_case.sh REV_C_SOURCES REV_C_BENCH FIXED_SOURCES FIXED_BENCH WORK
set -uo pipefail

rev_c_sources=$1
rev_c_bench=$(realpath "$2")
fixed_sources=$3
fixed_bench=$(realpath "$4")
work=$5
rm -rf "$work"
mkdir -p "$work/past_cut/rtl"
work=$(realpath "$work")
status=0
run_args="+verilator+seed+1 +test=cut +seed=1 +period_ns=1.0"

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

# the cut run of a build in a sources folder: log name, sources, bench, extra plusargs
run() {
  local name=$1 sources=$2 bench=$3
  shift 3
  # shellcheck disable=SC2086
  (cd "$sources" && "$bench" $run_args "$@") > "$work/$name.log" 2>&1
}

passes() {
  grep -q '^BENCH PASS' "$1" && ! grep -q 'BENCH FAIL' "$1"
}

# the overflow case's end markers and status words, and the verdict
evidence() {
  sed -n '/ case overflow: /,/ case overflow \(passes\|fails\)/p' "$1" \
    | grep -E 'end marker|status word [0-9a-f]+$|case overflow (passes|fails)' | sed 's/^ */  /'
  grep -E 'cases pass|^BENCH' "$1" | sed 's/^ */  /'
}

# mutant: the check moved ahead of the cut entry's count
for file in $RTL_FILES; do
  cp "$file" "$work/past_cut/rtl/" || exit 1
done
lane="$work/past_cut/rtl/edec_lane.sv"
edit "$lane" "      code_past_end  <= 1'b0;
      code_room      <= '0;
    end else if (state == SYMBOL) begin" "    end else if (state == SYMBOL) begin"
edit "$lane" "      code_past_end  <= {4'd0, code_length} > window_count;
      code_room      <= window_count - {4'd0, code_length};
    end
  end
" "    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      code_past_end <= 1'b0;
      code_room     <= '0;
    end else if (state == COMPARE) begin
      code_past_end <= {4'd0, found_length} > window_count;
      code_room     <= window_count - {4'd0, found_length};
    end
  end
"
mutant_rtl=""
for file in $RTL_FILES; do
  mutant_rtl="$mutant_rtl $work/past_cut/rtl/$(basename "$file")"
done
# shellcheck disable=SC2086
$VERILATOR --top-module edec_tb --Mdir "$work/past_cut/obj" -o bench $MODELS $mutant_rtl $BENCH_FILES \
  > "$work/past_cut/build.log" 2>&1 || { tail -20 "$work/past_cut/build.log"; echo "TEST FAILED: the mutant does not build"; exit 1; }
echo "mutant: code_past_end and code_room formed in COMPARE from found_length"
diff "$rev_c_sources/rtl/edec_lane.sv" "$lane" | grep '^[<>]' | sed 's/^/  /'

# assertions off: the bench's own check must catch it
run past_cut "$rev_c_sources" "$work/past_cut/obj/bench" +verilator+noassert
if passes "$work/past_cut.log"; then
  echo "TEST FAILED: the cut run passes on the mutant"
  status=1
elif ! grep -q 'BENCH FAIL cut: case overflow: 1 status words 00000204, expected 0' "$work/past_cut.log" \
  || grep -q 'Assertion failed' "$work/past_cut.log"; then
  echo "TEST FAILED: the cut run fails on the mutant, but not on the overflow case's code 4:"
  grep -m1 -E 'BENCH FAIL|Assertion failed' "$work/past_cut.log"
  status=1
else
  echo "ok: the cut run fails on the mutant with assertions off"
  evidence "$work/past_cut.log"
fi

# assertions on: underrun_rule must fire on lane 2
run past_cut_assert "$rev_c_sources" "$work/past_cut/obj/bench"
if grep -q 'Assertion failed in edec_tb.dut.u_lane2.underrun_rule' "$work/past_cut_assert.log"; then
  echo "ok: underrun_rule fires on the mutant"
  grep -m1 'Assertion failed' "$work/past_cut_assert.log" | sed 's/^/  /'
else
  echo "TEST FAILED: underrun_rule does not fire on the mutant"
  status=1
fi

# clean levels
for level in rev_c fixed; do
  if [ $level = rev_c ]; then
    run $level "$rev_c_sources" "$rev_c_bench"
  else
    run $level "$fixed_sources" "$fixed_bench"
  fi
  if passes "$work/$level.log" && grep -q 'case overflow passes' "$work/$level.log" \
    && ! grep -q 'Assertion failed' "$work/$level.log"; then
    echo "ok: the cut run passes on the $level RTL"
    evidence "$work/$level.log"
  else
    echo "TEST FAILED: the cut run does not pass on the $level RTL (see $work/$level.log)"
    grep -m1 -E 'BENCH FAIL|Assertion failed' "$work/$level.log"
    status=1
  fi
done

[ $status -eq 0 ] && echo "OVERFLOW CASE TEST PASSED"
exit $status
