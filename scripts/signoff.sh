#!/bin/bash
# sign-off of the routed block and of its kit-update ECO: the signoff command
# and the project's own checks on each database, then the hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

PLACED=build/teaberry/results/asap7/teaberry/base/3_place.odb
FINAL=build/teaberry/results/asap7/teaberry/base/6_final.odb
ECO_RESULTS=build/eco/results/asap7/teaberry/eco
ECO_FINAL=$ECO_RESULTS/6_final.odb
source scripts/steps.sh

whole_signoff() {
  local config=$1 out=$2
  shift 2
  signoff run "$config" -j 12 "$@" --out "$out" | tee "$out.log"
  tail -n 1 "$out.log" | grep -q "^SIGNOFF PASS"
}

# The report must name the activation port group, so that a crash does not
# count as the expected failure.
clock_report_bad() {
  local branch=build/clock_report_bad.odb
  local report
  env CLOCK_ODB="$FINAL" BRANCH_ODB=$branch openroad -no_init -exit tests/cases/clock_report/deep_branch.tcl || return 1
  report=$(env CLOCK_ODB=$branch CLOCK_SDC=constraints/teaberry_func.sdc openroad -no_init -exit scripts/clock_report.tcl)
  grep -q "act_.*FAIL" <<< "$report"
}

# checks that sign-off does not make, on one routed database
own_checks() {
  local label=$1 database=$2 parasitics=$3
  step "floorplan, keep-out and scan targets, $label" openroad -exit -no_init -db "$database" scripts/check_floorplan.tcl
  step "threshold voltage share, $label" openroad -exit -no_init -db "$database" scripts/check_vt.tcl
  step "clock skew, insertion delay and port registers, $label" \
    env CLOCK_ODB="$database" CLOCK_SDC=constraints/teaberry_func.sdc \
    CLOCK_SPEF="$parasitics/SS.spef $parasitics/FF.spef" openroad -no_init -exit scripts/clock_report.tcl
  step "exponent adder copies apart, $label" env EXP_ODB="$database" openroad -no_init -exit scripts/check_exp_copies.tcl
  step "scan shift simulation through every chain, $label" \
    bash scripts/scan_shift_sim.sh "$database" "$(dirname "$FINAL")/scan_chains.txt"
}

mkdir -p build/signoff
step "signoff, every check" whole_signoff signoff/teaberry.toml build/signoff/teaberry --record
step "floorplan and scan targets after placement" openroad -exit -no_init -db "$PLACED" scripts/check_floorplan.tcl
own_checks "routed" "$FINAL" build/signoff/teaberry/parasitics
step "clock report fails on a port register behind a deep branch" clock_report_bad
step "four-state reset simulation" bash scripts/reset_xsim.sh
step "IR drop at every bump offset" make --no-print-directory ir_offsets
step "hand-off views" make --no-print-directory views

step "kit update ECO" make --no-print-directory eco
step "signoff of the ECO, every check" whole_signoff signoff/teaberry_eco.toml build/signoff/eco
own_checks "ECO" "$ECO_FINAL" build/signoff/eco/parasitics
step "IR drop at every bump offset, ECO" make --no-print-directory eco_ir_offsets
step "hand-off views, ECO" make --no-print-directory views VIEWS_DB=$ECO_RESULTS VIEWS_DIR=build/views/eco

steps_done
