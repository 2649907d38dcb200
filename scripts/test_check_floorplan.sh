#!/bin/bash
# Bad-input test of the floorplan check
set -uo pipefail

build=${BUILD_DIR:-build/edec}
work=$build/check_test
mkdir -p "$work"
good=$build/place.def

python3 - "$good" "$work" <<'PY'
import itertools
import re
import sys

good, work = sys.argv[1], sys.argv[2]
text = open(good).read()

# a descriptor memory turned back to R0 (N in DEF)
turned, count = re.subn(r"(- u_lane0\.u_desc0\.u_mem fakeram7_64x256 (?:\+ SOURCE \w+ )?\+ \w+ \( -?\d+ -?\d+ \) )FN", r"\1N", text)
assert count == 1, "no descriptor memory found"
open(f"{work}/turned_macro.def", "w").write(turned)

# a buffer moved into the middle of the die's northeast corner
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
x = int(die.group(3)) * 9 // 10
y = int(die.group(4)) * 9 // 10
moved, count = re.subn(r"(- \S+ BUFx\w+ (?:\+ SOURCE \w+ )?\+ PLACED \( )-?\d+ -?\d+( \))", rf"\g<1>{x} {y}\2", text, count=1)
assert count == 1, "no placed buffer found"
open(f"{work}/cell_in_keepout.def", "w").write(moved)

# every fifth cell of lane 1 moved into lane 2's channel
x = int(die.group(3)) * 65 // 100
y = int(die.group(4)) // 2
order = itertools.count(1)
strayed, count = re.subn(r"(- u_lane1\.\S+ \w+ (?:\+ SOURCE \w+ )?\+ PLACED \( )-?\d+ -?\d+( \))",
                         lambda match: f"{match.group(1)}{x} {y}{match.group(2)}" if next(order) % 5 == 0 else match.group(0),
                         text)
assert count > 1000, "too few placed cells of lane 1"
open(f"{work}/cells_out_of_region.def", "w").write(strayed)

# rows beside the keep-out run up to its west edge, as before the halo
blockage = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \)", text)
assert blockage, "no keep-out blockage found"
edge = int(blockage.group(1))
def to_edge(match):
    x, count, step = int(match.group(2)), int(match.group(4)), int(match.group(5))
    if edge - 1000 <= x + count * step < edge:
        count = (edge - x) // step
    return f"{match.group(1)}{count} BY 1 STEP {step}"
extended = re.sub(r"(ROW \S+ \S+ (\d+) (\d+) \w+ DO )(\d+) BY 1 STEP (\d+)", to_edge, text)
reaching = sum(1 for match in re.finditer(r"ROW \S+ \S+ (\d+) \d+ \w+ DO (\d+) BY 1 STEP (\d+)", extended)
               if int(match.group(1)) + int(match.group(2)) * int(match.group(3)) == edge)
assert reaching > 0, "no row reaches the keep-out"
open(f"{work}/rows_to_keepout.def", "w").write(extended)
PY
[ $? -eq 0 ] || { echo "TEST FAILED: could not make the damaged copies"; exit 1; }

# The rows case is checked with the halo on, at edec_rev_b's value, over
# the level's own settings.
{
  [ -n "${LEVEL_SETTINGS:-}" ] && echo "source $LEVEL_SETTINGS"
  grep '^set keepout_halo ' flow/edec_rev_b.tcl
} > "$work/halo_settings.tcl"
grep -q '^set keepout_halo [0-9.]*[1-9]' "$work/halo_settings.tcl" || { echo "TEST FAILED: no halo setting found"; exit 1; }

status=0
run_check() {
  CHECK_STAGE=placed CHECK_DEF=$1 env $LAYOUT scripts/check_floorplan.tcl > "$2" 2>&1
}

run_check "$good" "$work/good.log"
if [ $? -ne 0 ]; then
  echo "TEST FAILED: the check fails the placed design"
  status=1
fi

for case in turned_macro:macros cell_in_keepout:keepout_contents cells_out_of_region:region_shares rows_to_keepout:keepout_halo; do
  name=${case%%:*}
  item=${case##*:}
  settings=${LEVEL_SETTINGS:-}
  [ "$name" = rows_to_keepout ] && settings=$work/halo_settings.tcl
  LEVEL_SETTINGS=$settings run_check "$work/$name.def" "$work/$name.log"
  code=$?
  if [ $code -eq 0 ]; then
    echo "TEST FAILED: the check passes $name.def"
    status=1
  elif ! grep -q "^FAIL $item " "$work/$name.log"; then
    echo "TEST FAILED: $name.def fails, but not on $item"
    status=1
  else
    echo "ok: $name.def fails on $item (exit $code)"
    grep "^FAIL" "$work/$name.log"
  fi
done

[ $status -eq 0 ] && echo "FLOORPLAN CHECK TEST PASSED"
exit $status
