#!/bin/bash
# Bad-input test of the constant-cell check: scripts/test_constant_cells.sh NETLIST [WORK_DIR]
set -uo pipefail

netlist=$1
work=${2:-build/constant_cells_test}
mkdir -p "$work"
[ -s "$netlist" ] || { echo "TEST FAILED: no netlist $netlist"; exit 1; }

# one netlist of the kit's cells, clean, and each fault on a copy
python3 - "$netlist" "$work" <<'PY'
import re
import sys

netlist, work = sys.argv[1:]
text = open(netlist).read()
end = text.rindex("endmodule")

small = """module small(a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire low;
  wire high;
  wire n1;
  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  TIEHIx1_ASAP7_75t_L tie_high (.H(high));
  NAND2xp33_ASAP7_75t_L g1 (.A(a), .B(high), .Y(n1));
  AO21x1_ASAP7_75t_L g2 (.A1(n1), .A2(b), .B(low), .Y(y));
  XOR2xp5_ASAP7_75t_L g3 (.A(a), .B(b), .Y(z));
endmodule
"""
open(f"{work}/small.v", "w").write(small)

# a NOR2 that a tie cell holds low, an inverter behind it, and a literal
faults = {
    "tied_gate": """  NOR2xp33_ASAP7_75t_L g4 (.A(a), .B(high), .Y(n2));
  INVx1_ASAP7_75t_L g5 (.A(n2), .Y(n3));
""",
    "literal": """  AND2x2_ASAP7_75t_L g4 (.A(b), .B(1'b0), .Y(n2));
""",
    "same_net": """  XOR2xp5_ASAP7_75t_L g4 (.A(a), .B(a), .Y(n2));
""",
}
for name, cells in faults.items():
    body = small.replace("  wire n1;\n", "  wire n1;\n  wire n2;\n  wire n3;\n")
    open(f"{work}/{name}.v", "w").write(body.replace("endmodule", cells + "endmodule"))

# a spare group's gate on its own ties, alone and beside the tied NOR2
spare = """  TIEHIx1_ASAP7_75t_L spare_g00_tiehi (.H(spare_high));
  TIELOx1_ASAP7_75t_L spare_g00_tielo (.L(spare_low));
  NAND2xp5_ASAP7_75t_L spare_g00_nand2 (.A(spare_high), .B(spare_high), .Y());
  XOR2xp5_ASAP7_75t_L spare_g00_xor2 (.A(spare_low), .B(spare_low), .Y());
"""
body = small.replace("  wire n1;\n", "  wire n1;\n  wire n2;\n  wire n3;\n  wire spare_high;\n  wire spare_low;\n")
open(f"{work}/spare.v", "w").write(body.replace("endmodule", spare + "endmodule"))
open(f"{work}/spare_and_fault.v", "w").write(body.replace("endmodule", spare + faults["tied_gate"] + "endmodule"))

# one extra gate on the real netlist, tied by its own tie cell
extra = """  TIEHIx1_ASAP7_75t_L constant_test_tie (
    .H(constant_test_high)
  );
  NAND2xp33_ASAP7_75t_L constant_test_gate (
    .Y(constant_test_out),
    .A(constant_test_high),
    .B(constant_test_high)
  );
"""
open(f"{work}/extra_gate.v", "w").write(text[:end] + extra + text[end:])

# an unreadable statement, a cell that no Liberty file holds, an open input
open(f"{work}/bad_line.v", "w").write(small.replace("  wire n1;\n", "  wire n1;\n  n1 <= a;\n"))
open(f"{work}/unknown_cell.v", "w").write(small.replace("XOR2xp5_ASAP7_75t_L", "XOR9_ASAP7_75t_L"))
open(f"{work}/open_input.v", "w").write(small.replace(".B(high), .Y(n1)", ".B(), .Y(n1)"))

# a Liberty file of our own, with one function that cannot be read
liberty = """library (test_cells) {
  cell (TIELO_TEST) { pin (L) { direction : output; function : "0"; } }
  cell (AND_TEST) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A ** B)"; }
  }
}
"""
open(f"{work}/bad_function.lib", "w").write(liberty)
open(f"{work}/bad_function.v", "w").write("""module bad(a, y);
  input a;
  output y;
  wire low;
  TIELO_TEST tie (.L(low));
  AND_TEST g (.A(a), .B(low), .Y(y));
endmodule
""")
PY
[ $? -eq 0 ] || { echo "TEST FAILED: could not write the test netlists"; exit 1; }

simple=$(echo 'source flow/settings.tcl; puts [join [kit_libs LVT SS] " "]' | tclsh)
[ -n "$simple" ] || { echo "TEST FAILED: no Liberty list"; exit 1; }

status=0
check() {
  local name=$1 expect=$2 pattern=$3
  shift 3
  python3 scripts/constant_cells.py "$@" > "$work/$name.log" 2>&1
  local code=$?
  if [ $code -ne "$expect" ]; then
    echo "TEST FAILED: $name gives exit $code, not $expect"
    cat "$work/$name.log"
    status=1
  elif ! grep -q -- "$pattern" "$work/$name.log"; then
    echo "TEST FAILED: $name gives exit $code, but no '$pattern'"
    tail -5 "$work/$name.log"
    status=1
  else
    echo "ok: $name (exit $code): $(grep -m1 -- "$pattern" "$work/$name.log")"
  fi
}

check small 0 "^constant-output cells: 0$" "$work/small.v" --liberty $simple
check tied_gate 1 "^constant-output cells: 2 " "$work/tied_gate.v" --liberty $simple
check literal 1 "^constant-output cells: 1 " "$work/literal.v" --liberty $simple
check same_net 1 "^constant-output cells: 1 " "$work/same_net.v" --liberty $simple
check bad_line 1 "^ERROR: .*bad_line.v:" "$work/bad_line.v" --liberty $simple
check unknown_cell 1 "^ERROR: .*XOR9_ASAP7_75t_L is in no Liberty file" "$work/unknown_cell.v" --liberty $simple
check open_input 1 "^ERROR: .*input B of g1" "$work/open_input.v" --liberty $simple
check bad_function 1 "^ERROR: AND_TEST: cannot read function" "$work/bad_function.v" --liberty "$work/bad_function.lib"
check missing_netlist 1 "^ERROR: .*no such netlist" "$work/none.v"

# Spare cells are listed apart; any other constant cell still fails, and
# without the prefix the spares count like any cell.
check spare 0 "^spare cells with a constant output: 2 (2 with every input constant)$" \
  "$work/spare.v" --liberty $simple --spares spare_
check spare_and_fault 1 "^constant-output cells: 2 " "$work/spare_and_fault.v" --liberty $simple --spares spare_
check spare_counted 1 "^constant-output cells: 2 " "$work/spare.v" --liberty $simple

# the real netlist with one more gate counts exactly one more
python3 scripts/constant_cells.py "$netlist" > "$work/netlist.log" 2>&1
before=$(sed -n 's/^constant-output cells: \([0-9]*\).*/\1/p' "$work/netlist.log")
check extra_gate 1 "^constant_test_gate	NAND2xp33_ASAP7_75t_L	top	Y=0	2/2$" "$work/extra_gate.v"
after=$(sed -n 's/^constant-output cells: \([0-9]*\).*/\1/p' "$work/extra_gate.log")
if [ -z "$before" ] || [ -z "$after" ] || [ "$after" -ne $((before + 1)) ]; then
  echo "TEST FAILED: $netlist counts '${before:-none}' cells, with one gate more '${after:-none}'"
  status=1
else
  echo "ok: $netlist counts $before cells, with one gate more $after"
fi

[ $status -eq 0 ] && echo "CONSTANT CELL TEST PASSED"
exit $status
