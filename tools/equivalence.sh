#!/bin/bash
# A netlist against the RTL: tools/equivalence.sh [synth | placed NETLIST | placed-fault NETLIST]
set -euo pipefail

mode=${1:-synth}
root=$(pwd)
build=$(realpath "$BUILD_DIR")

# The placed netlist holds the stitched chains and repair's cells, some of
# them SLVT, so it is read with every threshold of the slow corner.
case $mode in
  synth)
    work=$build/equivalence
    lib_set=synth_libs
    budget=3600
    ;;
  placed | placed-fault)
    [ $# -eq 2 ] || { echo "usage: $0 $mode NETLIST"; exit 1; }
    netlist=$(realpath "$2")
    work=$build/equivalence_${mode/-/_}
    lib_set=slow_libs
    budget=600
    ;;
  *)
    echo "unknown mode $mode"
    exit 1
    ;;
esac
rm -rf "$work"
mkdir -p "$work/in"

libs=$(cd "$root" && tclsh <<TCL
source flow/settings.tcl
puts [join \$$lib_set " "]
TCL
)

# The reference and the netlist lie one folder below the working folder,
# which must be a real path.
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
ref_args=()
if [ "$mode" = synth ]; then
  cp "$build/synth.v" "$work/in/synth.v"
  candidate=in/synth.v
else
  # The RTL ties scan_out low and the layout drives it from the chains, so
  # the port goes from the reference and from a copy of the netlist, where
  # it becomes a wire as in the reference.
  ref_args+=(--remove-port scan_out)
  candidate=in/netlist.v
  if ! grep -qx '    scan_out,' "$netlist" || ! grep -qx ' output \[15:0\] scan_out;' "$netlist"; then
    echo "ERROR: $netlist declares no scan_out port as expected"
    exit 1
  fi
  sed -e '/^    scan_out,$/d' -e 's/^ output \[15:0\] scan_out;$/ wire [15:0] scan_out;/' \
    "$netlist" > "$work/$candidate"
fi
(cd "$root" && gatesyn ref --top edec "${lib_args[@]}" --threads "$THREADS" "${ref_args[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" $RTL_FILES)

# The stages that synthesis wrote guide the search. Without them the
# placed netlist ran out of budget with no answer.
# An ECO's netlist keeps the released synthesis's nets, so HINTS_DIR can
# name that synthesis's hints instead.
cp -r "${HINTS_DIR:-$build/synth_hints}" "$work/in/hints"

quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['$candidate', 'in/reference.v.boxes']
verilog_design1_top: 'edec'
verilog_design2_top: 'edec'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: $THREADS
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
if [ "$mode" != placed-fault ]; then
  exec eqcheck --config job.yaml
fi

# A damaged netlist passes the test only when the checker refutes it: exit 1
# with a difference in the report. No answer (2) and refused inputs (3 to 5)
# fail like a proof would.
code=0
eqcheck --config job.yaml || code=$?
verdict=$(python3 - <<'PY' || true
import json
report = json.load(open("report.json"))
print(report["verdict"], report["comparison"]["differences_found"], report["why"])
PY
)
read -r name differences why <<< "$verdict"
if [ $code -eq 1 ] && [ "$name" = NOT-EQUIVALENT ] && [ "${differences:-0}" -gt 0 ]; then
  echo "ok: the checker refutes $(basename "$netlist") (exit 1): $why"
  echo "PLACED EQUIVALENCE TEST PASSED"
  exit 0
fi
echo "TEST FAILED: the checker gave exit $code and verdict '${name:-none}' on $(basename "$netlist")"
exit 1
