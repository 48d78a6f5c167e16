#!/usr/bin/env bash
# Continuous-integration checks of level rfc, each step counted.
set -uo pipefail
THREADS=${THREADS:-8}
RESULTS=build/flow/results/asap7/rfc/base

source "$(dirname "$0")/steps.sh"

# FUNCTION
step "sign-off lock, design, bench, coverage and mutants" \
    signoff run signoff/rfc.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/ci/function
step "testbench in the simulator" make --no-print-directory bench-sim

# ECO OF RELEASE 1.3
# The patches in eco/ applied to copies of the RTL and the testbench.
eco_function() {
    make --no-print-directory eco-src &&
        signoff run signoff/rfc_eco.toml -j "$THREADS" --only lock,design,bench --out build/ci/eco_function
}
step "ECO: sign-off lock, design and bench of the patched copies" eco_function

# COMPACT DERIVATIVE
# Revision 3 in the compact outline: the patches of revisions 2 and 3 applied
# to copies, their bench, and the layout through detailed placement.
compact_function() {
    make --no-print-directory revision3-src &&
        signoff run signoff/rfc_compact.toml -j "$THREADS" --only lock,design,bench --out build/ci/compact_function
}
step "compact: sign-off lock, design and bench of revision 3" compact_function
step "compact: floorplan through detailed placement with the floorplan check" \
    make --no-print-directory compact-place THREADS="$THREADS"
step "compact: early sign-off on the placed design" \
    signoff run signoff/rfc_compact.toml -j "$THREADS" --early build/compact/flow/results/asap7/rfc/base/3_place.def \
    --out build/ci/compact_early

# LAYOUT THROUGH PLACEMENT
step "flow through detailed placement with the flow checks" make --no-print-directory ci-flow THREADS="$THREADS"
step "equivalence of the placed netlist with the RTL" make --no-print-directory eq-placed THREADS="$THREADS"
step "early sign-off on the placed design" \
    signoff run signoff/rfc.toml -j "$THREADS" --early "$RESULTS/3_place.def" --out build/ci/early
step "floorplan and scan targets" make --no-print-directory check-floorplan CHECK_STAGE=3_place
step "placed counts, utilization and SLVT share" make --no-print-directory check-counts CHECK_STAGE=3_place

# OWN SIMULATIONS
step "scan shift through every chain" make --no-print-directory scan-sim
step "four-state reset of the RTL and the placed netlist" make --no-print-directory xprop

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
