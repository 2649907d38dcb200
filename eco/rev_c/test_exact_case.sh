#!/bin/bash
# Fault test of the cut run's exact case: on a copy of revision C's RTL with
# bit 1 of the extra-bit count inverted in the room comparison of lane 2, as
# the sign-off mutant draw left it, the cut run with assertions off fails on
# stream 2 in the exact case. Earlier cases already catch the same fault in
# lanes 0, 1 and 3 (+mutant_lane=N), and the exact case run alone must catch
# it there too. Revision C's RTL and the fixed RTL pass.
# usage: VERILATOR="..." MODELS="..." RTL_FILES="..." BENCH_FILES="..." \
#   test_exact_case.sh REV_C_SOURCES REV_C_BENCH FIXED_SOURCES FIXED_BENCH WORK
set -uo pipefail

rev_c_sources=$1
rev_c_bench=$(realpath "$2")
fixed_sources=$3
fixed_bench=$(realpath "$4")
work=$5
rm -rf "$work"
mkdir -p "$work/extra_bit/rtl"
work=$(realpath "$work")
status=0
run_args="+verilator+seed+1 +test=cut +seed=1 +period_ns=1.0"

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
  local name=$1 sources=$2 bench=$3
  shift 3
  # shellcheck disable=SC2086
  (cd "$sources" && "$bench" $run_args "$@") > "$work/$name.log" 2>&1
}

passes() {
  grep -q '^BENCH PASS' "$1" && ! grep -q 'BENCH FAIL' "$1"
}

# the exact case's end markers and status words of one stream, and the verdict
evidence() {
  sed -n '/ case exact: /,/ case exact \(passes\|fails\)/p' "$1" \
    | grep -vE '^BENCH' | grep -E "stream $2 .*end marker|status word 0000${2}03$|case exact (passes|fails)" | sed 's/^ */  /'
  grep -E 'cases pass|^BENCH' "$1" | sed 's/^ */  /'
}

# mutant: the lane is a plusarg so that one build serves every lane
for file in $RTL_FILES; do
  cp "$file" "$work/extra_bit/rtl/" || exit 1
done
lane="$work/extra_bit/rtl/edec_lane.sv"
IFS= read -r -d '' original <<'SV'
  assign token_underrun = code_past_end || (!token_overflow && {3'd0, hybrid_count} > code_room);
SV
IFS= read -r -d '' mutated <<'SV'
  int mutant_lane;

  initial begin
    if (!$value$plusargs("mutant_lane=%d", mutant_lane)) begin
      mutant_lane = 2;
    end
  end

  assign token_underrun = code_past_end || (!token_overflow && {3'd0, hybrid_count ^ {3'd0, mutant_lane == LANE, 1'b0}} > code_room);
SV
edit "$lane" "$original" "$mutated"
mutant_rtl=""
for file in $RTL_FILES; do
  mutant_rtl="$mutant_rtl $work/extra_bit/rtl/$(basename "$file")"
done
# shellcheck disable=SC2086
$VERILATOR --top-module edec_tb --Mdir "$work/extra_bit/obj" -o bench $MODELS $mutant_rtl $BENCH_FILES \
  > "$work/extra_bit/build.log" 2>&1 || { tail -20 "$work/extra_bit/build.log"; echo "TEST FAILED: the mutant does not build"; exit 1; }
echo "mutant: hybrid_count[1] inverted in the room comparison of lane 2, or of lane N with +mutant_lane=N"
diff "$rev_c_sources/rtl/edec_lane.sv" "$lane" | grep '^[<>]' | sed 's/^/  /'

# assertions off: the bench's own check must catch it on stream 2
run lane2 "$rev_c_sources" "$work/extra_bit/obj/bench" +verilator+noassert
if passes "$work/lane2.log"; then
  echo "TEST FAILED: the cut run passes on the mutant"
  status=1
elif ! grep -q "^BENCH FAIL cut: case exact: stream 2 " "$work/lane2.log" || grep -q 'Assertion failed' "$work/lane2.log"; then
  echo "TEST FAILED: the cut run fails on the mutant, but not on stream 2 in the exact case:"
  grep -m1 -E 'BENCH FAIL|Assertion failed' "$work/lane2.log"
  status=1
else
  echo "ok: the cut run fails on the mutant with assertions off"
  evidence "$work/lane2.log" 2
fi

# the other lanes: the whole cut run fails earlier, and the exact case alone on that lane's stream
for mutant in 0 1 3; do
  run lane$mutant "$rev_c_sources" "$work/extra_bit/obj/bench" +verilator+noassert +mutant_lane=$mutant
  run lane${mutant}_exact "$rev_c_sources" "$work/extra_bit/obj/bench" +verilator+noassert +mutant_lane=$mutant +case=exact
  if passes "$work/lane$mutant.log"; then
    echo "TEST FAILED: the cut run passes on the mutant in lane $mutant"
    status=1
  else
    echo "ok: the cut run fails on the mutant in lane $mutant:"
    grep -m1 'BENCH FAIL' "$work/lane$mutant.log" | sed 's/^/  /'
  fi
  if grep -q "^BENCH FAIL cut: case exact: stream $mutant " "$work/lane${mutant}_exact.log" \
    && ! grep -q 'Assertion failed' "$work/lane${mutant}_exact.log"; then
    echo "ok: the exact case alone fails on the mutant in lane $mutant"
    grep -m1 'BENCH FAIL' "$work/lane${mutant}_exact.log" | sed 's/^/  /'
  else
    echo "TEST FAILED: the exact case alone does not fail on stream $mutant with the mutant in lane $mutant:"
    grep -m1 -E 'BENCH (PASS|FAIL)|Assertion failed' "$work/lane${mutant}_exact.log"
    status=1
  fi
done

# the same build with no lane mutated must pass, so the failures above are the inversion's
run no_lane "$rev_c_sources" "$work/extra_bit/obj/bench" +verilator+noassert +mutant_lane=4
if passes "$work/no_lane.log" && grep -q 'case exact passes' "$work/no_lane.log"; then
  echo "ok: the mutant's build passes with no lane mutated (+mutant_lane=4)"
else
  echo "TEST FAILED: the mutant's build does not pass with no lane mutated (see $work/no_lane.log)"
  grep -m1 -E 'BENCH FAIL|Assertion failed' "$work/no_lane.log"
  status=1
fi

# assertions on: underrun_rule must fire on lane 2
run lane2_assert "$rev_c_sources" "$work/extra_bit/obj/bench"
if grep -q 'Assertion failed in edec_tb.dut.u_lane2.underrun_rule' "$work/lane2_assert.log"; then
  echo "ok: underrun_rule fires on the mutant in lane 2"
  grep -m1 'Assertion failed' "$work/lane2_assert.log" | sed 's/^/  /'
else
  echo "TEST FAILED: underrun_rule does not fire on the mutant in lane 2"
  status=1
fi

# clean levels
for level in rev_c fixed; do
  if [ $level = rev_c ]; then
    run $level "$rev_c_sources" "$rev_c_bench"
  else
    run $level "$fixed_sources" "$fixed_bench"
  fi
  if passes "$work/$level.log" && grep -q 'case exact passes' "$work/$level.log" \
    && ! grep -q 'Assertion failed' "$work/$level.log"; then
    echo "ok: the cut run passes on the $level RTL"
    evidence "$work/$level.log" 2
  else
    echo "TEST FAILED: the cut run does not pass on the $level RTL (see $work/$level.log)"
    grep -m1 -E 'BENCH FAIL|Assertion failed' "$work/$level.log"
    status=1
  fi
done

[ $status -eq 0 ] && echo "EXACT CASE TEST PASSED"
exit $status
