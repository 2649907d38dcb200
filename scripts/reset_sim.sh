#!/bin/bash
# Four-state reset simulation of the RTL
# usage: RTL_FILES="..." [RESET_SIM_ARGS=+stitched] reset_sim.sh LOG
# RESET_SIM_ARGS=+stitched leaves scan_out out of the check, for a netlist
# whose chains are stitched.
set -uo pipefail

log=$1

for file in $RTL_FILES; do
  [ -s "$file" ] || { echo "RESET FAIL: $file is missing or empty"; exit 1; }
done

start=$SECONDS
$SIMULATE edec_reset_tb tb/models/*.sv $RTL_FILES tb/edec_reset_tb.sv ${RESET_SIM_ARGS:-} > "$log" 2>&1
code=$?
grep -E '^fab cycle|^core cycle|RESET|error' "$log" | head -40
echo "reset simulation: $((SECONDS - start)) s, exit $code"

if [ $code -ne 0 ] || ! grep -q '^RESET PASS' "$log"; then
  echo "RESET FAIL: see $log"
  exit 1
fi
