#!/bin/bash
# Fault test of the lane's underrun_rule assertion (DR-31): on each faulty
# copy of revision C's moved check, the sign-off runs in Verilator with
# assertions on must fail, and the cut run with underrun_rule firing.
# usage: VERILATOR="..." MODELS="..." RTL_FILES="..." BENCH_FILES="..." \
#   test_underrun_rule.sh DESIGN_JSON REV_C_SOURCES WORK
set -uo pipefail

design=$1
sources=$2
work=$3
here=$(dirname "$0")
rm -rf "$work"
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

# mutant NAME FROM TO: revision C's RTL with one edit of edec_lane.sv, built
# and run through every sign-off run
mutant() {
  local name=$1 from=$2 to=$3 files=""
  mkdir -p "$work/$name/rtl"
  for file in $RTL_FILES; do
    cp "$file" "$work/$name/rtl/" || exit 1
    files="$files $work/$name/rtl/$(basename "$file")"
  done
  edit "$work/$name/rtl/edec_lane.sv" "$from" "$to"
  echo "mutant $name:"
  diff "$sources/rtl/edec_lane.sv" "$work/$name/rtl/edec_lane.sv" | grep '^[<>]' | sed 's/^/  /'
  # shellcheck disable=SC2086
  $VERILATOR --top-module edec_tb --Mdir "$work/$name/obj" -o bench $MODELS $files $BENCH_FILES \
    > "$work/$name/build.log" 2>&1 || { tail -20 "$work/$name/build.log"; echo "TEST FAILED: $name does not build"; exit 1; }

  "$here/run_bench.sh" "$design" "$work/$name/obj/bench" "$sources" "$work/$name/runs" > "$work/$name/runs.log" 2>&1
  local verdict=$?
  sed 's/^/  /' "$work/$name/runs/runs.txt"
  if [ $verdict -eq 0 ]; then
    echo "TEST FAILED: every run passes on $name with no assertion fired"
    status=1
  elif ! grep -q 'Assertion failed in edec_tb.dut.u_lane[0-3].underrun_rule' "$work/$name/runs/cut.log"; then
    echo "TEST FAILED: underrun_rule does not fire in the cut run on $name"
    grep -m1 -E 'BENCH FAIL|Assertion failed' "$work/$name/runs/cut.log"
    status=1
  else
    echo "ok: underrun_rule fires on $name"
    grep -m1 'Assertion failed' "$work/$name/runs/cut.log" | sed 's/^/  /'
  fi
}

# the room after the code one bit short, which a token that ends exactly at
# the window's end finds
mutant room "      code_room      <= window_count - {4'd0, code_length};" \
  "      code_room      <= window_count - {4'd0, code_length} - 8'd1;"

# an overflow no longer winning over the extra bits past the end
mutant overflow "  assign token_underrun = code_past_end || (!token_overflow && {3'd0, hybrid_count} > code_room);" \
  "  assign token_underrun = code_past_end || {3'd0, hybrid_count} > code_room;"

[ $status -eq 0 ] && echo "UNDERRUN RULE TEST PASSED"
exit $status
