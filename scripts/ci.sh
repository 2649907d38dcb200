#!/bin/bash
# Checks for every landing: function, flow through placement, the floorplan
# targets, scan and reset simulations, equivalence of the synthesized and
# placed netlists and early sign-off, on each level.
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}

# Each step is one command below. The first that fails ends the run with its
# exit status, and the closing line counts the steps that passed and failed.
passed=0
step() {
  if "$@"; then
    passed=$((passed + 1))
  else
    local status=$?
    echo "ci: $passed passed, 1 failed"
    exit "$status"
  fi
}

# the late kit update's views and extraction rules, first, on a checkout that
# has no build folder yet
step make kit-update

# function: bench, coverage and mutants on the RTL
step signoff run signoff/edec.toml --only lock,design,bench,coverage,mutants -j "$jobs" \
  --out build/signoff/ci_function

# flow through detailed placement, with its own stops, the floorplan check
# and the ECO check's bad-input test
step make place check-floorplan check-floorplan-test check-eco-test

# scan shift through every chain of the stitched netlist, and the four-state
# reset simulation, each with its broken-input test
step make scan-sim scan-sim-test reset-sim reset-sim-test

# synthesized and placed netlists against the RTL, and a placed netlist
# with one input moved to another flop, which must be refuted
step make equivalence equivalence-placed equivalence-placed-test

# constraints and taps of the placed design, both modes, at both levels; the
# ECO level reads the kit update's extraction rules
step signoff run signoff/edec.toml --early build/edec/place.def -j "$jobs"
step signoff run signoff/edec_eco.toml --early build/edec/place.def -j "$jobs"

# release 1.2: the patched model's own test, the patched bench with the base
# runs, and the constraints on the patched RTL's synthesized netlist
step make eco2-model-test eco2-synth
step signoff run signoff/edec_eco2.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_eco2_bench
step signoff run signoff/edec_eco2.toml --early build/edec_eco2/synth.v -j "$jobs"

# release 1.3: the 1 GHz grade's bench with every run at 1.0 ns, its flow
# through detailed placement with the floorplan check, no cell with a constant
# output in its synthesis, and the constraints on its placed design
step signoff run signoff/edec_1g.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_1g_bench
step make edec-1g-place edec-1g-check-floorplan
step python3 scripts/constant_cells.py build/edec_1g/synth.v
step signoff run signoff/edec_1g.toml --early build/edec_1g/place.def -j "$jobs"

# release 1.4: the base with its spare groups through detailed placement, its
# floorplan check, the groups' reach on the placed design and the constraints
# on it
step make edec-spare-place edec-spare-check-floorplan edec-spare-reach-placed
step signoff run signoff/edec_spare.toml --early build/edec_spare/place.def -j "$jobs"

# release 1.4: the error mask fix's bench at 1.0 ns, and its error mask cases
# on release 1.2's RTL, where they must fail (in the simulator, which needs
# no build of its own)
step make metal-sources
step signoff run signoff/edec_metal.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_metal_bench
step make metal-mask-released-sim

# release 1.4: the metal-only ECO places nothing, so its constraints are held
# to its limits on the fixed RTL's synthesized netlist, without taps
step make edec-metal-synth
step signoff run signoff/edec_metal.toml --early build/edec_metal/synth.v -j "$jobs"

# release 1.5: revision B of the base through detailed placement, its
# floorplan check with the keep-out halo, its spare groups' reach on the
# placed design and the constraints on it
step make edec-rev-b-place edec-rev-b-check-floorplan edec-rev-b-spare-reach-placed
step signoff run signoff/edec_rev_b.toml --early build/edec_rev_b/place.def -j "$jobs"

# release 1.6: revision C's bench, whose cut run holds the cut-and-overflow
# case, its flow through detailed placement at the 1.6 memory derate with the
# floorplan check and the keep-out halo, its spare groups' reach on the placed
# design and the constraints on it
step make rev-c-sources
step signoff run signoff/edec_rev_c.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_rev_c_bench

# revision C's port mends: its directed reset and stream benches pass on its
# RTL, every case fails on the RTL without the mends (the mask case on
# edec_eco2's), and the stream bench's own checks fail on bad input
step make rev-c-resets rev-c-resets-before rev-c-streams rev-c-streams-before rev-c-streams-test eco2-mask-before
step make edec-rev-c-place edec-rev-c-check-floorplan edec-rev-c-spare-reach-placed
step signoff run signoff/edec_rev_c.toml --early build/edec_rev_c/place.def -j "$jobs"

# release 1.7: revision C's RTL and bench at the 900 MHz grade's clocks, and
# the 900 MHz constraints on revision C's placed design, which the level judges
step signoff run signoff/edec_rev_c_900.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_rev_c_900_bench
step signoff run signoff/edec_rev_c_900.toml --early build/edec_rev_c/place.def -j "$jobs"

echo "CI PASSED"
echo "ci: $passed passed, 0 failed"
