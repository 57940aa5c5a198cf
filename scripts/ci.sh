#!/bin/bash
# continuous integration: function, unit benches, flow through global placement, early sign-off, floorplan checks
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
BUILD=build/teaberry
PLACED=$BUILD/results/asap7/teaberry/base/3_3_place_gp.odb
source scripts/steps.sh

cases_current() {
  $PYTHON tests/cases/gen_cases.py >/dev/null && git diff --quiet --exit-code -- tests/cases
}

# The check must name the shared gate, so that a crash does not count as the
# expected failure. Its own exit status is a failure here.
exp_copies_bad() {
  local report
  report=$(env EXP_NETLIST=tests/cases/exp_copies/shared_gate.v EXP_TOP=exp_copies_shared \
    openroad -no_init -exit scripts/check_exp_copies.tcl)
  grep -q "cells in both copies (1) at _101_" <<< "$report"
}

# The runner must name the bench's own failure, so that a crash or a build
# error does not count as the expected failure. The bench is the row check's
# with a strict bound, which the row check's tolerance does not meet.
unit_benches_bad() {
  local bench=build/unit_bad/row_check_strict_tb.sv report
  mkdir -p build/unit_bad
  sed -e 's/^module row_check_tb;/module row_check_strict_tb;/' \
    -e 's/difference <= limit && difference >= -limit;/difference < limit \&\& difference > -limit;/' \
    tests/unit/row_check_tb.sv >"$bench"
  grep -q "difference < limit && difference > -limit;" "$bench" || return 1
  report=$(env UNIT_WORK=build/unit_bad UNIT_JOBS=1 bash scripts/unit_benches.sh "$bench") && return 1
  echo "$report"
  grep -q "row_check_strict_tb FAIL, exit 0: row_check: [0-9]* of [0-9]* rows wrong, FAIL" <<< "$report"
}

# The table must pass its good case and fail on a drop over the limit and
# on a missing analysis.
ir_table_cases() {
  local report
  $PYTHON scripts/ir_table.py tests/cases/ir_table/pass 0 >/dev/null || return 1
  report=$($PYTHON scripts/ir_table.py tests/cases/ir_table/over 0 2>&1) && return 1
  grep -q "exceeds 2.5% on VDD" <<< "$report" || return 1
  report=$($PYTHON scripts/ir_table.py tests/cases/ir_table/missing 0 2>&1) && return 1
  grep -q "1 analyses missing" <<< "$report"
}

step "model unit tests" env PYTHONDONTWRITEBYTECODE=1 $PYTHON -m pytest -q -p no:cacheprovider model
step "cases match their generator" cases_current
step "IR offset table passes and fails on its cases" ir_table_cases
step "four-state reset simulation" bash scripts/reset_xsim.sh
step "four-state reset simulation fails on a bad input" bash scripts/reset_xsim.sh --mutant
step "make signoff's stamps with stub parts" bash tests/signoff_chain.sh build/signoff_chain

# The kit files are written before the steps below, because sign-off's
# design check reads the extraction rules and the flow beside it writes them
# only as it starts.
step "kit update files" make --no-print-directory kit

# Steps below run side by side, each logged in build/ci. The flow keeps its
# 8 threads (NUM_CORES) because placement follows the thread count, and the
# steps beside it share the rest of the 15 cores. It runs under make -j2, as
# make -j2 signoff runs it, so that a stage that a parallel make cannot order
# fails here.
STEP_LOGS=build/ci
rm -rf "$STEP_LOGS"

# RTL checks beside the flow
# Timing- and routability-driven placement takes half an hour at this size,
# and the checks below read structure and location only.
beside "flow through global placement" make -j2 gpl NUM_CORES=8 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1
beside "signoff lock, design, bench, mutants, coverage" \
  signoff run signoff/teaberry.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci
beside "signoff mutants of the read-back request logic" \
  signoff run signoff/teaberry_readback_mutants.toml --only lock,design,mutants -j 2 --out build/signoff/readback_mutants
beside "unit benches" env UNIT_JOBS=2 bash scripts/unit_benches.sh
gather

# checks on the placed database: 8 threads for the early sign-off, 4 for the
# scan build and one for each of the rest
beside "signoff early on the placed database" \
  signoff run signoff/teaberry.toml --early "$PLACED" -j 8 --out build/signoff/early
beside "floorplan and scan targets" openroad -exit -no_init scripts/check_floorplan.tcl
beside "scan shift simulation through every chain" bash scripts/scan_shift_sim.sh "$PLACED"
beside "exponent adder copies apart" env EXP_ODB="$PLACED" openroad -no_init -exit scripts/check_exp_copies.tcl
beside "unit bench runner fails on a wrong expectation" unit_benches_bad
gather

step "exponent adder copies check fails on a shared gate" exp_copies_bad

steps_done
