#!/bin/bash
# Bad-input test of the metal-only ECO's splice and GDS comparison
#
# scripts/test_metal_route.sh WORK_DIR ROUTE_DIR BASE.def PATCHED.def NETS KEPT TECH.lef GDS_INPUTS KIT.lyt
# ROUTE_DIR holds a finished run (metal_routed.def, final.def, final.gds).
set -uo pipefail

work=$1
route=$2
base=$3
patched=$4
nets=$5
kept=$6
lef=$7
inputs=$8
tech=$9
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
for file in "$route/metal_routed.def" "$route/final.def" "$route/final.gds" "$base" "$patched" "$nets" "$kept"; do
  [ -s "$file" ] || { echo "TEST FAILED: $file is missing"; exit 1; }
done

python3 - "$patched" "$route/metal_routed.def" "$route/final.def" "$nets" "$work" <<'PY'
import re
import sys

patched, routed, final, nets, work = sys.argv[1:]
text = open(patched).read()
changed = [line.strip() for line in open(nets) if line.strip()]
placed = re.compile(r"(- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)")


def first_logic_cell(match):
    return not match.group(3).startswith(("TAPCELL", "FILLER", "DECAP", "fakeram"))


# one logic cell moved by a site, in the patched DEF and in a copy of the
# spliced DEF for the GDS
for source, name in ((text, "moved_cell.def"), (open(final).read(), "moved_cell_final.def")):
    match = next(match for match in placed.finditer(source) if first_logic_cell(match))
    moved = source[:match.start()] + f"{match.group(1)}{int(match.group(4)) + 54} {match.group(5)}{match.group(6)}" + \
        source[match.end():]
    open(f"{work}/{name}", "w").write(moved)
    print(f"{name}: {match.group(2)} moved by one site")

# one wire statement of an unchanged net dropped
entry = re.search(r"^    - (\S+) [^;]*?\n(      NEW M2 [^\n;]*\n)", text[text.index("\nNETS "):], re.M)
assert entry and entry.group(1) not in changed, "no unchanged net with M2 wire found"
held = text.replace(entry.group(2), "", 1)
open(f"{work}/held_net.def", "w").write(held)
print(f"held_net.def: one M2 statement of {entry.group(1)} dropped")

# an M6 statement added to the first changed net's routed wiring
routed_text = open(routed).read()
name = re.escape(changed[0])
upper, count = re.subn(rf"(^    - {name} .*?\n      \+ ROUTED [^\n]*\n)", r"\1      NEW M6 ( 1000 1000 ) ( 2000 * )\n",
                       routed_text, count=1, flags=re.S | re.M)
assert count == 1, f"no routed wiring of {changed[0]}"
open(f"{work}/upper_wire.def", "w").write(upper)
print(f"upper_wire.def: {changed[0]} routed on M6")

open(f"{work}/no_kept.txt", "w").write("")
PY
[ $? -eq 0 ] || { echo "TEST FAILED: could not make the damaged copies"; exit 1; }

status=0
splice() {
  python3 scripts/def_splice.py --base "$base" --lef "$lef" --nets "$nets" --out "$work/spliced.def" "$@"
}
expect_failure() {
  local name=$1 message=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "TEST FAILED: $name passes"
    status=1
  elif ! grep -q "$message" "$work/$name.log"; then
    echo "TEST FAILED: $name fails, but not on '$message'"
    tail -5 "$work/$name.log"
    status=1
  else
    echo "ok: $name fails (exit $code)"
    grep "ERROR\|FAIL" "$work/$name.log" | head -3
  fi
}

expect_failure moved_cell "COMPONENTS of the patched DEF differs" \
  splice --patched "$work/moved_cell.def" --routed "$route/metal_routed.def" --kept "$kept"
expect_failure held_net "differs from the base's" \
  splice --patched "$work/held_net.def" --routed "$route/metal_routed.def" --kept "$kept"
if [ -s "$kept" ]; then
  expect_failure no_kept "is not kept" \
    splice --patched "$patched" --routed "$route/metal_routed.def" --kept "$work/no_kept.txt"
fi
expect_failure upper_wire "routed on layers beyond" \
  splice --patched "$patched" --routed "$work/upper_wire.def" --kept "$kept"

# Two identical GDS files pass, and a moved cell fails on its placement
# alone, since its wires stay where they were.
cp "$route/final.gds" "$work/same.gds"
"$python" scripts/gds_layers.py --tech "$tech" "$route/final.gds" "$work/same.gds" > "$work/same_gds.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "no layer differs" "$work/same_gds.log"; then
  echo "TEST FAILED: two identical GDS files differ"
  tail -5 "$work/same_gds.log"
  status=1
else
  echo "ok: identical GDS files pass"
fi
klayout -zz -rd def_file="$work/moved_cell_final.def" -rd inputs_file="$inputs" -rd gds_file="$work/moved_cell.gds" \
  -r flow/merge_gds.py > "$work/moved_cell_gds.log" 2>&1 || { echo "TEST FAILED: the moved cell's GDS was not written"; exit 1; }
expect_failure moved_cell_gds "placements differ" \
  "$python" scripts/gds_layers.py --tech "$tech" "$route/final.gds" "$work/moved_cell.gds" \
  --allowed M1 M2 M3 M4 M5 V1 V2 V3 V4

[ $status -eq 0 ] && echo "METAL ROUTE CHECK TEST PASSED"
exit $status
