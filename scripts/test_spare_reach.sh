#!/bin/bash
# Bad-input test of the spare check: scripts/test_spare_reach.sh DEF LIST CHAINS [WORK_DIR]
set -uo pipefail

def=$1
list=$2
chains=$3
work=${4:-build/spare_reach_test}
mkdir -p "$work"
for file in "$def" "$list" "$chains"; do
  [ -s "$file" ] || { echo "TEST FAILED: no input $file"; exit 1; }
done
: "${LAYOUT:?LAYOUT names the layout command}"

# one fault a copy: the DEF, the list or the chains
python3 - "$def" "$list" "$chains" "$work" <<'PY'
import re
import sys

def_file, list_file, chains_file, work = sys.argv[1:]
text = open(def_file).read()
spares = [line.split() for line in open(list_file) if line.startswith("cell ")]
header = next(line.split()[1] for line in open(list_file) if line.startswith("header "))
nand2 = next(words[4] for words in spares if words[2] == "nand2")
flop = next(words[4] for words in spares if words[2] == "flop")


def component(name):
    match = re.search(r"^\s*- " + re.escape(name) + r" (\S+) \+ (\w+) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        sys.exit(f"no component {name} in {def_file}")
    return match


def write(name, body):
    open(f"{work}/{name}", "w").write(body)


def moved(name, dx, dy=0, to=None):
    match = component(name)
    x, y = (int(match.group(3)) + dx, int(match.group(4)) + dy) if to is None else to
    return text[:match.start(3)] + f"{x} {y}" + text[match.end(4):]


# a spare resized and one moved
match = component(nand2)
write("resized.def", text[:match.start(1)] + "NAND2xp33_ASAP7_75t_L" + text[match.end(1):])
write("moved.def", moved(nand2, 30000))

# a logic cell in the keep-out's corner, far from every group
logic = re.search(r"^\s*- (u_table\.\S+) ", text, re.M).group(1)
write("far_logic.def", moved(logic, 0, 0, to=(280000, 185000)))

# the header decode in the keep-out too
write("far_header.def", moved(header, 0, 0, to=(282000, 189000)))

# no configuration register to find the decode from
write("no_mask.def", text.replace("error_mask", "error_bits"))

# two groups' high ties swapped on their nets
first, second = sorted({words[1] for words in spares})[3:5]
swapped = text.replace(f"( spare_{first}_tiehi H )", "( SWAP H )")
swapped = swapped.replace(f"( spare_{second}_tiehi H )", f"( spare_{first}_tiehi H )")
write("ties.def", swapped.replace("( SWAP H )", f"( spare_{second}_tiehi H )"))

# the list: an unreadable line, and a spare that the layout lacks
lines = open(list_file).read()
write("bad_line.txt", lines + "cell g00 nand2\n")
write("missing.txt", lines.replace(f" {nand2} ", f" {nand2}_gone ", 1))

# the chains: a spare flop moved onto the fabric clock's chain
chain_lines = open(chains_file).read().splitlines()
chain_lines = [" ".join(word for word in line.split() if word != flop) for line in chain_lines]
chain_lines[-1] += f" {flop}"
write("chains.txt", "\n".join(chain_lines) + "\n")
write("chain_line.txt", open(chains_file).read() + "spare_g00_flop\n")

# the chains: another spare flop taken from its leaf's run and put on its own
# chain between two flops of other leaves, where it leaves no other spare
# without a neighbour on its leaf
masters = {name.replace("\\", ""): master for name, master in
           re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM)", text, re.M)}
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
leaf_of = {}
net = None
for match in re.finditer(r"^\s*- (\S+)|\( (\S+) CLK \)", nets, re.M):
    if match.group(1):
        net = match.group(1)
    elif masters.get(match.group(2).replace("\\", ""), "").startswith("SDFH"):
        leaf_of[match.group(2).replace("\\", "")] = net
leaf_size = {}
for leaf in leaf_of.values():
    leaf_size[leaf] = leaf_size.get(leaf, 0) + 1
spare_flops = [words[4] for words in spares if words[2] == "flop"]
if not leaf_of or any(name not in leaf_of for name in spare_flops):
    sys.exit(f"no clock leaf for every spare flop in {def_file}")
chains = [line.split() for line in open(chains_file).read().splitlines()]


def failing(chains):
    names = []
    for words in chains:
        for index, name in enumerate(words[1:], 1):
            if name in spare_flops and leaf_size[leaf_of[name]] > 1 and not any(
                    0 < other < len(words) and leaf_of.get(words[other]) == leaf_of[name] for other in (index - 1, index + 1)):
                names.append(name)
    return names


if failing(chains):
    sys.exit(f"{chains_file} already fails: {failing(chains)}")
away = None
for spare in spare_flops:
    if spare == flop or leaf_size[leaf_of[spare]] < 2:
        continue
    row = next(index for index, words in enumerate(chains) if spare in words)
    names = [name for name in chains[row][1:] if name != spare]
    for index in range(1, len(names)):
        if len({leaf_of[names[index - 1]], leaf_of[names[index]], leaf_of[spare]}) < 3:
            continue
        trial = [list(words) for words in chains]
        trial[row] = [chains[row][0]] + names[:index] + [spare] + names[index:]
        if failing(trial) == [spare]:
            away = (spare, trial)
            break
    if away:
        break
if not away:
    sys.exit(f"no spare flop of {chains_file} could be moved off its leaf alone")
write("stitched_away.txt", "\n".join(" ".join(words) for words in away[1]) + "\n")
write("stitched_away.flop", away[0])
PY
[ $? -eq 0 ] || { echo "TEST FAILED: could not write the faulty inputs"; exit 1; }

status=0
check() {
  local name=$1 expect=$2 pattern=$3 database=$4 spare_list=$5 spare_chains=$6
  SPARE_DATABASE=$database SPARE_LIST=$spare_list SPARE_CHAINS=$spare_chains \
    env $LAYOUT scripts/spare_reach.tcl > "$work/$name.log" 2>&1
  local code=$?
  if [ $code -ne "$expect" ]; then
    echo "TEST FAILED: $name gives exit $code, not $expect"
    grep -E "^(PASS|FAIL)" "$work/$name.log" | tail -12
    status=1
  elif ! grep -q -- "$pattern" "$work/$name.log"; then
    echo "TEST FAILED: $name gives exit $code, but no '$pattern'"
    tail -5 "$work/$name.log"
    status=1
  else
    echo "ok: $name (exit $code): $(grep -m1 -- "$pattern" "$work/$name.log")"
  fi
}

check clean 0 "^SPARE CHECK PASSED" "$def" "$list" "$chains"
check missing_database 1 "^FAIL .* does not exist" "$work/none.def" "$list" "$chains"
check bad_line 1 "^FAIL .*cannot read" "$def" "$work/bad_line.txt" "$chains"
check missing 1 "^FAIL spares_present" "$def" "$work/missing.txt" "$chains"
check resized 1 "^FAIL spares_unresized" "$work/resized.def" "$list" "$chains"
check moved 1 "^FAIL spares_in_place" "$work/moved.def" "$list" "$chains"
check far_logic 1 "^FAIL spare_reach" "$work/far_logic.def" "$list" "$chains"
check far_header 1 "^FAIL header_group" "$work/far_header.def" "$list" "$chains"
check no_mask 1 "^FAIL error_mask registers below 0 clock gates" "$work/no_mask.def" "$list" "$chains"
check ties 1 "^FAIL spare_connections" "$work/ties.def" "$list" "$chains"
check chains 1 "^FAIL spare_flops_on_leaves" "$def" "$list" "$work/chains.txt"
check chain_line 1 "^FAIL .*cannot read" "$def" "$list" "$work/chain_line.txt"
away=$(cat "$work/stitched_away.flop")
check stitched_away 1 "^FAIL spare_flops_on_leaves .*$away has no neighbour on" "$def" "$list" "$work/stitched_away.txt"

[ $status -eq 0 ] && echo "SPARE CHECK TEST PASSED"
exit $status
