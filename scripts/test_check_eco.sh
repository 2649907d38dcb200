#!/bin/bash
# Bad-input test of the ECO check: scripts/test_check_eco.sh BASELINE.def [WORK_DIR [LIMIT_PCT]]
set -uo pipefail

baseline=$1
work=${2:-build/edec_eco/check_test}
limit=${3:-8}
mkdir -p "$work"

python3 - "$baseline" "$work" "$limit" <<'PY'
import re
import sys

baseline, work, limit_pct = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(baseline).read()
placed = re.compile(r"(- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)")

# the unchanged layout
open(f"{work}/same.def", "w").write(text)

# one inverter turned into a withdrawn SLVT inverter
banned, count = re.subn(r"(- \S+ )INVx\w+_ASAP7_75t_[LR]( )", r"\1INVx1_ASAP7_75t_SL\2", text, count=1)
assert count == 1, "no inverter found"
open(f"{work}/banned_cell.def", "w").write(banned)

# an SRAM shifted by one placement site
macro, count = re.subn(r"(- u_lane2\.u_sym\.u_mem fakeram_256x64 (?:\+ SOURCE \w+ )?\+ \w+ \( )(-?\d+)",
                       lambda m: f"{m.group(1)}{int(m.group(2)) + 54}", text, count=1)
assert count == 1, "no symbol memory found"
open(f"{work}/moved_sram.def", "w").write(macro)

def functional(master):
    return not master.startswith(("TAPCELL", "FILLER", "DECAP", "fakeram"))

# one functional cell in eleven moved by a site, over the allowance
index = 0
step = 11 if limit_pct >= 8 else 50
def shift(match):
    global index
    if not functional(match.group(3)):
        return match.group(0)
    index += 1
    if index % step:
        return match.group(0)
    return f"{match.group(1)}{int(match.group(4)) + 54} {match.group(5)}{match.group(6)}"
moved = placed.sub(shift, text)
open(f"{work}/moved_cells.def", "w").write(moved)

# just over the allowance (8.2 % for 8 %, 1.05 % for 1 %) of the functional
# cells moved by a site. Counted against every component, decoupling cells
# included, this would pass.
total = sum(1 for match in placed.finditer(text) if functional(match.group(3)))
limit = int(total * limit_pct * (1.025 if limit_pct >= 8 else 1.05) / 100) + 1
index = 0
def shift_few(match):
    global index
    if not functional(match.group(3)) or index >= limit:
        return match.group(0)
    index += 1
    return f"{match.group(1)}{int(match.group(4)) + 54} {match.group(5)}{match.group(6)}"
over = placed.sub(shift_few, text)
assert index == limit, "too few placed cells"
open(f"{work}/over_limit.def", "w").write(over)
print(f"over_limit.def moves {limit} of {total} functional cells")

# a pin moved along its edge
pin, count = re.subn(r"(- tok0_valid .*?\+ (?:PLACED|FIXED) \( )(-?\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 144}",
                     text, count=1, flags=re.S)
assert count == 1, "no tok0_valid pin found"
open(f"{work}/moved_pin.def", "w").write(pin)
PY
[ $? -eq 0 ] || { echo "TEST FAILED: could not make the damaged copies"; exit 1; }

status=0
python3 scripts/check_eco.py --baseline "$baseline" --eco "$work/same.def" --limit "$limit" > "$work/same.log" 2>&1
if [ $? -ne 0 ]; then
  echo "TEST FAILED: the check fails an unchanged layout"
  cat "$work/same.log"
  status=1
fi

for case in "banned_cell:banned cell" "moved_sram:SRAM " "moved_cells:changed cells are" "over_limit:changed cells are" "moved_pin:pins differ"; do
  name=${case%%:*}
  message=${case#*:}
  python3 scripts/check_eco.py --baseline "$baseline" --eco "$work/$name.def" --limit "$limit" > "$work/$name.log" 2>&1
  code=$?
  if [ $code -eq 0 ]; then
    echo "TEST FAILED: the check passes $name.def"
    status=1
  elif ! grep -q "^FAIL: $message" "$work/$name.log"; then
    echo "TEST FAILED: $name.def fails, but not on '$message'"
    cat "$work/$name.log"
    status=1
  else
    echo "ok: $name.def fails (exit $code)"
    grep "^FAIL" "$work/$name.log" | head -3
  fi
done

[ $status -eq 0 ] && echo "ECO CHECK TEST PASSED"
exit $status
