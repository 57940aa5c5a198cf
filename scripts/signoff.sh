#!/bin/bash
# sign-off of the routed block: the signoff command and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

PLACED=build/teaberry/results/asap7/teaberry/base/3_place.odb
FINAL=build/teaberry/results/asap7/teaberry/base/6_final.odb
OUT=build/signoff/teaberry
source scripts/steps.sh

whole_signoff() {
  signoff run signoff/teaberry.toml -j 12 --record --out "$OUT" | tee build/signoff.log
  tail -n 1 build/signoff.log | grep -q "^SIGNOFF PASS"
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

step "signoff, every check" whole_signoff
step "floorplan and scan targets after placement" openroad -exit -no_init -db "$PLACED" scripts/check_floorplan.tcl
step "floorplan, keep-out and scan targets after routing" openroad -exit -no_init -db "$FINAL" scripts/check_floorplan.tcl
step "threshold voltage share" openroad -exit -no_init -db "$FINAL" scripts/check_vt.tcl
step "clock skew, insertion delay and port registers" \
  env CLOCK_ODB="$FINAL" CLOCK_SDC=constraints/teaberry_func.sdc \
  CLOCK_SPEF="$OUT/parasitics/SS.spef $OUT/parasitics/FF.spef" openroad -no_init -exit scripts/clock_report.tcl
step "clock report fails on a port register behind a deep branch" clock_report_bad
step "exponent adder copies apart" env EXP_ODB="$FINAL" openroad -no_init -exit scripts/check_exp_copies.tcl
step "scan shift simulation through every chain" bash scripts/scan_shift_sim.sh "$FINAL"
step "four-state reset simulation" bash scripts/reset_xsim.sh
step "IR drop at every bump offset" make --no-print-directory ir_offsets

steps_done
