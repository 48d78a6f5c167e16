#!/usr/bin/env bash
set -uo pipefail
THREADS=${THREADS:-4}
BUILD=${BUILD:-build}
TECH_DIR=${TECH_DIR:-$BUILD/tech}
SYNTH_DIR=${SYNTH_DIR:-$BUILD/synth}
FLOORPLAN_DIR=${FLOORPLAN_DIR:-$BUILD/floorplan}
FLOW_DIR=${FLOW_DIR:-$BUILD/flow}
HANDOFF_DIR=${HANDOFF_DIR:-$BUILD/handoff}
SIGNOFF_OUT=${SIGNOFF_OUT:-$BUILD/signoff/run}
RESULTS=$FLOW_DIR/results/asap7/rfc/base

project_make=(make --no-print-directory THREADS="$THREADS" BUILD="$BUILD" TECH_DIR="$TECH_DIR" SYNTH_DIR="$SYNTH_DIR"
              FLOORPLAN_DIR="$FLOORPLAN_DIR" FLOW_DIR="$FLOW_DIR" HANDOFF_DIR="$HANDOFF_DIR")

source "$(dirname "$0")/steps.sh"

# A release holds every level to its record, and the sign-off command will
# not write a record in the same run, so the two are refused together before
# the build.
if [ "${RELEASE:-0}" = 1 ] && [ -n "${RECORD:-}" ] && [ "${RECORD:-0}" != 0 ]; then
    echo "signoff: RELEASE=1 compares every level with its record and cannot also write one (RECORD=$RECORD)"
    exit 1
fi

# A skipped step counts as failed, so that a shortened run never reads as a
# pass.
skip() {
    failed=$((failed + 1))
    echo "=== $1: SKIPPED by $2, counted as failed"
}

clean_build() {
    rm -rf "$TECH_DIR" "$SYNTH_DIR" "$FLOORPLAN_DIR" "$FLOW_DIR"
    "${project_make[@]}" gds
}

# Only a PASS verdict signs the level off. OPEN also exits with 0, so the
# verdict line is read. RECORD=1 records every level's run, and a list of
# levels (RECORD="rfc-compact") records only those, so that the others are
# still compared with their records.
signoff_run() {
    local config=$1 out=$2 level=$3
    shift 3
    local log=$out.log
    mkdir -p "$(dirname "$log")"
    local options=()
    if [ "${RECORD:-0}" = 1 ] || [[ " ${RECORD:-} " == *" $level "* ]]; then
        options+=(--record)
    fi
    [ "${RELEASE:-0}" = 1 ] && options+=(--release)
    signoff run "$config" -j "${SIGNOFF_JOBS:-$THREADS}" "$@" --out "$out" "${options[@]}" 2>&1 | tee "$log"
    local status=$?
    [ "$status" -eq 0 ] && [ "$(grep '^SIGNOFF ' "$log" | tail -n 1 | cut -d ' ' -f 2)" = PASS ]
}

# BUILD
if [ "${SIGNOFF_SKIP_BUILD:-0}" = 1 ]; then
    skip "clean build from the technology set-up to GDS" SIGNOFF_SKIP_BUILD
else
    step "clean build from the technology set-up to GDS" clean_build
fi

# OWN CHECKS
step "scan shift through every chain of the final netlist" "${project_make[@]}" scan-sim SCAN_NETLIST="$RESULTS/6_final.v" SCAN_CHAINS="$RESULTS/4_scan_chains.json"
step "four-state reset of the RTL and the final netlist" "${project_make[@]}" xprop XPROP_NETLIST="$RESULTS/6_final.v"
# The instance count target is for the placed design, and the final layout
# adds the tree and the hold buffers, so the counts are taken after
# placement. The SLVT cap is held on the final layout as well.
step "placed counts, utilization, aspect and SLVT share" "${project_make[@]}" check-counts CHECK_STAGE=3_place
step "SLVT share of the final layout" python3 scripts/techsetup.py --vt-share "$RESULTS/6_final.def"
step "clock insertion and skew over every sink" "${project_make[@]}" check-clock CHECK_STAGE=6_final
step "RC correlation and global-route WNS against extraction" "${project_make[@]}" check-rc
step "stage margins against the routed result" "${project_make[@]}" check-margins

# HAND-OFF
# The views are built ahead of the sign-off run, which holds the committed
# ones equal to them.
step "hand-off views" "${project_make[@]}" handoff
step "timing views against flat timing" "${project_make[@]}" check-model

# SIGN-OFF COMMAND
if [ "${SIGNOFF_SKIP_RUN:-0}" = 1 ]; then
    skip "whole sign-off run" SIGNOFF_SKIP_RUN
else
    step "whole sign-off run" signoff_run signoff/rfc.toml "$SIGNOFF_OUT" rfc -D flow="$FLOW_DIR" -D synth="$SYNTH_DIR"
fi

# ECO
# The functional ECO of release 1.3 on the routed database just built, with
# its own checks, hand-off and sign-off. Its files lie under $BUILD/eco, where
# its configuration finds them.
ECO_DIR=$BUILD/eco
ECO_RESULTS=$ECO_DIR/flow/results/asap7/rfc/base
step "ECO: patched copies, reference synthesis, layout and clock check" "${project_make[@]}" eco
step "ECO: testbench on the patched copies in both simulators" "${project_make[@]}" eco-bench
step "ECO: equivalence of the ECO netlist with the patched RTL" "${project_make[@]}" eco-eq
step "ECO: scan shift through every chain of the ECO netlist" "${project_make[@]}" eco-scan-sim
step "ECO: four-state reset of the patched RTL and the ECO netlist" "${project_make[@]}" eco-xprop
step "ECO: SLVT share of the ECO layout" python3 scripts/techsetup.py --vt-share "$ECO_RESULTS/6_final.def"
step "ECO: hand-off views" "${project_make[@]}" eco-handoff
step "ECO: timing views against flat timing" "${project_make[@]}" eco-model
if [ "${SIGNOFF_SKIP_RUN:-0}" = 1 ]; then
    skip "ECO: whole sign-off run" SIGNOFF_SKIP_RUN
else
    step "ECO: whole sign-off run" signoff_run signoff/rfc_eco.toml "$BUILD/signoff/eco" rfc-eco
fi

# COMPACT DERIVATIVE
# Revision 2 in the smaller slot, laid out afresh from the patched copies'
# synthesis with a floorplan of its own, then checked, handed off and signed
# off as the base is. Its files lie under $BUILD/compact.
COMPACT_RESULTS=$BUILD/compact/flow/results/asap7/rfc/base
step "compact: layout to GDS and clock check" "${project_make[@]}" compact
step "compact: floorplan, scan and outline targets, placed counts" "${project_make[@]}" compact-checks
step "compact: equivalence of the final netlist with the patched RTL" "${project_make[@]}" compact-eq
step "compact: scan shift through every chain of the final netlist" "${project_make[@]}" compact-scan-sim
step "compact: four-state reset of the patched RTL and the final netlist" "${project_make[@]}" compact-xprop
step "compact: SLVT share of the final layout" python3 scripts/techsetup.py --vt-share "$COMPACT_RESULTS/6_final.def"
# The derivative's M7 capacitance and global-route WNS are listed in
# signoff/pending, so each is judged in a step of its own and every other
# figure fails as usual.
step "compact: RC correlation but the M7 capacitance against extraction" "${project_make[@]}" compact-rc
listed_step compact-m7-capacitance "compact: M7 capacitance against extraction" "${project_make[@]}" compact-rc-listed
listed_step compact-grt-correlation "compact: global-route WNS against extraction" "${project_make[@]}" compact-grt
listed_step compact-stage-margins "compact: stage margins against the routed result" "${project_make[@]}" compact-margins
step "compact: hand-off views" "${project_make[@]}" compact-handoff
step "compact: timing views against flat timing" "${project_make[@]}" compact-model
if [ "${SIGNOFF_SKIP_RUN:-0}" = 1 ]; then
    skip "compact: whole sign-off run" SIGNOFF_SKIP_RUN
else
    step "compact: whole sign-off run" signoff_run signoff/rfc_compact.toml "$BUILD/signoff/compact" rfc-compact
fi

echo "signoff: $passed passed, $failed failed, $listed failed and listed in signoff/pending"
[ "$failed" -eq 0 ]
