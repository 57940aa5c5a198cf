#!/bin/bash
# usage: signoff.sh PART, run by make signoff through scripts/stamp.sh
set -uo pipefail
cd "$(dirname "$0")/.."

RELEASE=${RELEASE:-0}
NUM_CORES=${NUM_CORES:-14}
RESULTS=build/teaberry/results/asap7/teaberry/base
FINAL=$RESULTS/6_final.odb
SIGNOFF_RUN=build/signoff/teaberry
source scripts/steps.sh

# manifest KIND ENTRY...: what the part read and wrote, for its stamp
manifest() {
  local kind=$1 entry
  shift
  for entry in "$@"; do
    echo "$kind $entry" >>"${STAMP_MANIFEST:-/dev/null}"
  done
}

flow() {
  local views=(6_final.odb 6_final.v 6_final.gds 6_final.def 6_final.spef 6_final.sdc scan_chains.txt)
  local view banned status
  make --no-print-directory finish TEABERRY_BUILD=build/teaberry NUM_CORES="$NUM_CORES" || return 1
  for view in "${views[@]}"; do
    if [ ! -f "$RESULTS/$view" ]; then
      echo "flow: the flow wrote no $RESULTS/$view" >&2
      return 1
    fi
  done
  banned=$(openroad -no_init -exit -db "$FINAL" scripts/check_banned.tcl)
  status=$?
  echo "$banned"
  [ $status = 0 ] || return 1
  manifest input rtl/*.sv $(find flow constraints -type f | sort) build/kit/*
  manifest output "${views[@]/#/$RESULTS/}"
  manifest note "$(tail -n 1 <<< "$banned")"
}

# A release run compares its figures with runs/signoff.csv, so it records none.
whole_signoff() {
  local partial=$SIGNOFF_RUN.partial log=$SIGNOFF_RUN.log
  local bar=--record
  [ "$RELEASE" = 1 ] && bar=--release
  rm -rf "$partial"
  mkdir -p build/signoff
  signoff run signoff/teaberry.toml -j "$NUM_CORES" "$bar" --out "$partial" | tee "$log"
  if ! tail -n 1 "$log" | grep -q "^SIGNOFF PASS"; then
    echo "signoff: the last line of $log is not SIGNOFF PASS" >&2
    return 1
  fi
  rm -rf "$SIGNOFF_RUN"
  mv "$partial" "$SIGNOFF_RUN"
  manifest input "$FINAL" "$RESULTS/1_2_yosys.v" signoff/teaberry.toml build/kit/rcx_patterns.rules
  manifest output "$SIGNOFF_RUN/report.json" "$log"
  manifest release "$RELEASE"
  manifest note "$(tail -n 1 "$log")"
}

# Sub-parts run side by side, each into its own log, and pass when every
# step of each passes.
run_parts() {
  local part index status=0
  local pids=()
  for part in "$@"; do
    bash "$0" "$part" >"$CHECKS/$part.log" 2>&1 &
    pids+=($!)
  done
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || status=1
    cat "$CHECKS/${@:index+1:1}.log"
  done
  return $status
}

# checks_part FOLDER TITLE SUB_PART...: sub-parts side by side into FOLDER,
# moved into place once every step has passed
checks_part() {
  local folder=$1 title=$2
  shift 2
  export CHECKS=$folder.partial
  rm -rf "$CHECKS"
  mkdir -p "$CHECKS"
  step "$title" run_parts "$@"
  steps_done || return 1
  rm -rf "$folder"
  mv "$CHECKS" "$folder"
}

# The own checks and views read the database alone, so they run beside its
# sign-off.
own_checks() {
  checks_part build/own_checks "own checks and views of the routed database" own || return 1
  manifest input "$FINAL" "$RESULTS/scan_chains.txt"
  manifest output build/own_checks/views/teaberry_slow.lib build/own_checks/views/teaberry_fast.lib
}

# The clock report and the IR sweeps read the sign-off run's extraction and
# power, so they follow it.
checks() {
  checks_part build/checks "clock report and IR sweeps on sign-off's extraction and power" \
    clock ir_fixed ir_signoff || return 1
  manifest input "$FINAL" "$SIGNOFF_RUN/report.json" "$SIGNOFF_RUN/parasitics/SS.spef" \
    "$SIGNOFF_RUN/parasitics/FF.spef" "$SIGNOFF_RUN/power/instances.tsv"
  manifest output build/checks/ir_offsets_fixed/ir_offsets.rpt build/checks/ir_offsets_signoff/ir_offsets.rpt
}

# The report must name the activation port group, so that a crash does not
# count as the expected failure.
clock_report_bad() {
  local branch=$CHECKS/clock_report_bad.odb
  local report
  env CLOCK_ODB="$FINAL" BRANCH_ODB="$branch" openroad -no_init -exit tests/cases/clock_report/deep_branch.tcl || return 1
  report=$(env CLOCK_ODB="$branch" CLOCK_SDC=constraints/teaberry_func.sdc openroad -no_init -exit scripts/clock_report.tcl)
  grep -q "act_.*FAIL" <<< "$report"
}

# A listed sweep that stops before its table must fail, not count as open.
ir_table_written() {
  grep -q "^VDD worst" "$1/ir_offsets.rpt" && grep -q "^VSS worst" "$1/ir_offsets.rpt"
}

case "${1:-}" in
  flow | own_checks | checks)
    "$1"
    ;;
  signoff)
    whole_signoff
    ;;
  own)
    step "floorplan, keep-out and scan targets" openroad -exit -no_init -db "$FINAL" scripts/check_floorplan.tcl
    step "no banned cells" openroad -no_init -exit -db "$FINAL" scripts/check_banned.tcl
    step "threshold voltage share" openroad -exit -no_init -db "$FINAL" scripts/check_vt.tcl
    step "exponent adder copies apart" env EXP_ODB="$FINAL" openroad -no_init -exit scripts/check_exp_copies.tcl
    step "scan shift simulation through every chain" \
      env SCAN_WORK="$CHECKS/scan_shift" bash scripts/scan_shift_sim.sh "$FINAL" "$RESULTS/scan_chains.txt"
    step "four-state reset simulation of the netlist" \
      env GATE_XSIM_WORK="$CHECKS/gate_xsim" bash scripts/reset_gate_xsim.sh "$FINAL"
    step "scan_out known after reset in the netlist" \
      env GATE_XSIM_WORK="$CHECKS/gate_xsim" bash scripts/reset_gate_xsim.sh "$FINAL" --scan-out
    step "four-state reset simulation fails with the activation input out of reset" \
      env GATE_XSIM_WORK="$CHECKS/gate_xsim_mutant" bash scripts/reset_gate_xsim.sh "$FINAL" --mutant
    step "hand-off views" make --no-print-directory views VIEWS_DB="$RESULTS" VIEWS_DIR="$CHECKS/views"
    steps_done
    ;;
  clock)
    step "clock skew, insertion delay and port registers" env CLOCK_ODB="$FINAL" \
      CLOCK_SDC=constraints/teaberry_func.sdc CLOCK_SPEF="$SIGNOFF_RUN/parasitics/SS.spef $SIGNOFF_RUN/parasitics/FF.spef" \
      openroad -no_init -exit scripts/clock_report.tcl
    step "clock report fails on a port register behind a deep branch" clock_report_bad
    steps_done
    ;;
  ir_fixed)
    step "IR drop at every bump offset, SRAMs at 4 mW" \
      make --no-print-directory ir_offsets TEABERRY_IR_SRAM=fixed IR_OUT="$CHECKS/ir_offsets_fixed"
    steps_done
    ;;
  ir_signoff)
    listed ir_offsets_sram_liberty "IR drop at every bump offset, SRAMs 4 mW above their Liberty power" \
      make --no-print-directory ir_offsets TEABERRY_IR_SRAM=signoff IR_OUT="$CHECKS/ir_offsets_signoff"
    step "IR sweep, SRAMs 4 mW above their Liberty power, ran to its table" ir_table_written "$CHECKS/ir_offsets_signoff"
    steps_done
    ;;
  *)
    echo "usage: $0 flow|signoff|own_checks|checks|own|clock|ir_fixed|ir_signoff" >&2
    exit 2
    ;;
esac
