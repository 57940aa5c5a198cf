#!/bin/bash
# usage: signoff.sh PART, run by make signoff through scripts/stamp.sh
set -uo pipefail
cd "$(dirname "$0")/.."

RELEASE=${RELEASE:-0}
NUM_CORES=${NUM_CORES:-8}
REL10_COMMIT=00274ee
REL10_SRC=build/rel1.0/src
REL10_OWN=build/rel1.0/build
REL10_BUILD=${REL10_BUILD:-$REL10_OWN}
REL10_ECO=eco/results/asap7/teaberry/eco/6_final.odb
REL10_CHAINS=teaberry/results/asap7/teaberry/base/scan_chains.txt
RUN12=runs/12/sha1.txt
FIX_RESULTS=build/fix/results/asap7/teaberry/fix
FIX_FINAL=$FIX_RESULTS/6_final.odb
source scripts/steps.sh

# Release 1.0's Makefile and sign-off get none of this make's settings, and
# none of the variables that make puts in the environment from its command line.
REL10_ENV=(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u TEABERRY_CONFIG -u TEABERRY_BUILD -u TEABERRY_IR_SRAM
  -u ECO_START -u PICTURE_ODB -u VIEWS_DB -u VIEWS_DIR -u VIEWS_SDC -u VIEWS_SPEF)

# manifest KIND ENTRY...: what the part read and wrote, for its stamp
manifest() {
  local kind=$1 entry
  shift
  for entry in "$@"; do
    echo "$kind $entry" >>"${STAMP_MANIFEST:-/dev/null}"
  done
}

sha1() {
  sha1sum <"$1" | cut -c1-40
}

# run 12's SHA-1 of a file of release 1.0's build folder
recorded() {
  awk -v path="$1" '!/^#/ && $3 == path {print $1}' "$RUN12"
}

adopted() {
  [ "$(realpath -m "$REL10_BUILD")" != "$(realpath -m "$REL10_OWN")" ]
}

# Release 1.0's own files, checked out at its commit, with its build folder
# (its argument, relative to the checkout) as build.
rel10_checkout() {
  local commit
  if ! git cat-file -e "$REL10_COMMIT^{commit}" 2>/dev/null; then
    echo "rel1.0: commit $REL10_COMMIT of release 1.0 is not in this clone, and make signoff builds release 1.0 from it;" \
      "clone the whole history (git fetch --unshallow)" >&2
    return 1
  fi
  commit=$(git rev-parse "$REL10_COMMIT^{commit}")
  if [ "$(git -C "$REL10_SRC" rev-parse HEAD 2>/dev/null)" != "$commit" ] \
    || [ -n "$(git -C "$REL10_SRC" status --porcelain 2>/dev/null)" ]; then
    rm -rf "$REL10_SRC"
    git worktree prune
    git worktree add --detach "$REL10_SRC" "$commit" || return 1
  fi
  ln -sfn "$1" "$REL10_SRC/build"
}

rel10_build() {
  local partial=build/rel1.0/partial
  rel10_checkout ../partial || return 1
  rm -rf "$partial" "$REL10_OWN"
  mkdir -p "$partial"
  (cd "$REL10_SRC" && "${REL10_ENV[@]}" make --no-print-directory eco NUM_CORES="$NUM_CORES") || return 1
  mv "$partial" "$REL10_OWN"
  # The kit's layer_rc.tcl sources setRC.tcl by the path it was built at.
  ln -sfn build "$partial"
  ln -sfn ../build "$REL10_SRC/build"
  manifest folder "$REL10_OWN"
  manifest note "built by make eco NUM_CORES=$NUM_CORES at $REL10_COMMIT"
  manifest output $(awk -v build="$REL10_OWN" '!/^#/ {print build "/" $3}' "$RUN12")
}

# A kept build folder stands in for release 1.0's build with run 12's
# kit-update database, scan chain list and kit files, or with the files that
# the rel1.0 part of another make signoff built there, as its stamp lists
# them. The identity part then decides as for a build of its own.
rel10_adopt() {
  local stamp
  stamp=$(realpath -m "$REL10_BUILD/../../stamps/rel1.0.txt")
  if rel10_matches run12; then
    manifest note "adopted, SHA-1 matches run 12"
  elif [ -f "$stamp" ] && grep -q "^note *built by make eco" "$stamp" && rel10_matches "$stamp"; then
    manifest input "$stamp"
    manifest note "adopted, SHA-1 matches the rel1.0 stamp $stamp of commit $(sed -n 's/^commit *//p' "$stamp" | cut -c1-7)"
  else
    echo "rel1.0: $REL10_BUILD holds neither run 12's files nor those of a rel1.0 stamp, so it is not adopted" >&2
    return 1
  fi
  manifest output "$REL10_BUILD/$REL10_ECO" "$REL10_BUILD/$REL10_CHAINS" \
    $(awk -v build="$REL10_BUILD" '!/^#/ && $3 ~ /^eco\/kit\// {print build "/" $3}' "$RUN12")
  manifest folder "$REL10_BUILD"
}

# rel10_matches run12|STAMP: the adopted files against run 12's record or
# against the outputs of a rel1.0 stamp
rel10_matches() {
  local path actual expected source
  for path in $REL10_ECO $REL10_CHAINS $(awk '!/^#/ && $3 ~ /^eco\/kit\// {print $3}' "$RUN12"); do
    if [ ! -f "$REL10_BUILD/$path" ]; then
      echo "rel1.0: $REL10_BUILD has no $path" >&2
      return 1
    fi
    actual=$(sha1 "$REL10_BUILD/$path")
    if [ "$1" = run12 ]; then
      expected=$(recorded "$path")
      source="run 12's record"
    else
      expected=$(awk -v path="/$path" '$1 == "output" && substr($4, length($4) - length(path) + 1) == path {print $2}' "$1")
      source=$1
    fi
    if [ "$actual" != "$expected" ]; then
      echo "rel1.0: $REL10_BUILD/$path has SHA-1 $actual, not ${expected:-none} as in $source" >&2
      return 1
    fi
  done
}

# Each file of run 12's record is compared, and the kit-update database
# decides. One that differs is signed off by release 1.0's configuration in
# release 1.0's checkout before the fix may start from it.
identity() {
  local partial=build/identity.partial
  local odb=$REL10_BUILD/$REL10_ECO
  local expected size path actual bytes verdict
  rm -rf "$partial"
  mkdir -p "$partial"
  echo "# release 1.0's build in $REL10_BUILD against run 12 ($RUN12)" >"$partial/sha1.txt"
  while read -r expected size path; do
    actual=missing
    bytes=0
    if [ -f "$REL10_BUILD/$path" ]; then
      actual=$(sha1 "$REL10_BUILD/$path")
      bytes=$(stat -L -c %s "$REL10_BUILD/$path")
    fi
    printf '%s %10d  %s  %s\n' "$actual" "$bytes" "$path" \
      "$([ "$actual" = "$expected" ] && echo "as run 12" || echo "differs from run 12")" >>"$partial/sha1.txt"
  done < <(grep -v '^#' "$RUN12")
  cat "$partial/sha1.txt"

  [ -f "$odb" ] || { echo "identity: no kit-update database $odb" >&2; return 1; }
  actual=$(sha1 "$odb")
  expected=$(recorded "$REL10_ECO")
  [ -n "$expected" ] || { echo "identity: $RUN12 has no SHA-1 for $REL10_ECO" >&2; return 1; }
  if [ "$actual" = "$expected" ]; then
    verdict="kit-update database as run 12's, SHA-1 $actual"
  else
    echo "identity: the kit-update database has SHA-1 $actual, not run 12's $expected;" \
      "it is signed off with release 1.0's configuration at $REL10_COMMIT"
    rel10_checkout "$(realpath "$REL10_BUILD")" || return 1
    (cd "$REL10_SRC" && "${REL10_ENV[@]}" \
      signoff run signoff/teaberry_eco.toml --release -j "$NUM_CORES" --out build/signoff/eco) | tee "$partial/signoff_eco.log"
    if ! tail -n 1 "$partial/signoff_eco.log" | grep -q "^SIGNOFF PASS"; then
      echo "identity: release 1.0's sign-off of the rebuilt kit-update database did not pass" >&2
      return 1
    fi
    verdict="kit-update database differs from run 12's (SHA-1 $actual against $expected);"
    verdict+=" signoff run signoff/teaberry_eco.toml --release at $REL10_COMMIT gives SIGNOFF PASS"
  fi
  echo "$verdict" | tee "$partial/verdict.txt"
  rm -rf build/identity
  mv "$partial" build/identity
  manifest input "$RUN12" "$odb"
  manifest output build/identity/sha1.txt build/identity/verdict.txt
  manifest note "$verdict"
}

fix_synth() {
  local partial=build/fix_synth.partial
  rm -rf "$partial"
  make --no-print-directory synth TEABERRY_BUILD=$partial NUM_CORES="$NUM_CORES" || return 1
  rm -rf build/fix_synth
  mv "$partial" build/fix_synth
  manifest input rtl/*.sv flow/config.mk constraints/teaberry_flow.sdc
  manifest output build/fix_synth/results/asap7/teaberry/base/1_2_yosys.v
}

fix() {
  local partial=build/fix.partial
  local start=$REL10_BUILD/$REL10_ECO kit=$REL10_BUILD/eco/kit chains=$REL10_BUILD/$REL10_CHAINS
  local views=(6_final.odb 6_final.v 6_final.gds 6_final.def 6_final.spef 6_final.sdc scan_chains.txt)
  local view kept
  # eco/fix.sh uses its first stage's database again while the stage's
  # inputs are unchanged, so that alone outlives a failed attempt, or is
  # taken from the last finished fix.
  kept=$(mktemp -d)
  mv "$partial/results/asap7/teaberry/fix/6_0_readback_fix".* "$kept" 2>/dev/null ||
    cp "$FIX_RESULTS/6_0_readback_fix".* "$kept" 2>/dev/null
  rm -rf "$partial"
  mkdir -p "$partial/results/asap7/teaberry/fix"
  mv "$kept"/* "$partial/results/asap7/teaberry/fix" 2>/dev/null
  rmdir "$kept"
  make --no-print-directory fix FIX_START="$start" FIX_KIT="$kit" FIX_CHAINS="$chains" FIX_BUILD=$partial \
    NUM_CORES="$NUM_CORES" || return 1
  for view in "${views[@]}"; do
    if [ ! -f "$partial/results/asap7/teaberry/fix/$view" ]; then
      echo "fix: eco/fix.sh wrote no $view" >&2
      return 1
    fi
  done
  rm -rf build/fix
  mv "$partial" build/fix
  manifest input "$start" "$chains" "$kit/rcx_patterns.rules" "$kit/layer_rc.tcl" "$kit/banned_cells.txt" eco/fix.sh
  manifest output "${views[@]/#/$FIX_RESULTS/}"
}

# A release run compares its figures with runs/signoff.csv, so it records none.
whole_signoff() {
  local config=$1 out=$2 log=$3
  local bar=--record
  shift 3
  [ "$RELEASE" = 1 ] && bar=--release
  signoff run "$config" -j "$NUM_CORES" "$bar" "$@" --out "$out" | tee "$log"
  tail -n 1 "$log" | grep -q "^SIGNOFF PASS"
}

fix_signoff() {
  local partial=build/signoff/fix.partial
  rm -rf "$partial"
  mkdir -p build/signoff
  step "signoff of the fix, every check" whole_signoff signoff/teaberry_fix.toml "$partial" build/signoff/fix.log \
    -D kit_update="$REL10_BUILD/eco"
  steps_done || return 1
  rm -rf build/signoff/fix
  mv "$partial" build/signoff/fix
  manifest input "$FIX_FINAL" build/fix_synth/results/asap7/teaberry/base/1_2_yosys.v signoff/teaberry_fix.toml
  manifest output build/signoff/fix/report.json build/signoff/fix.log
  manifest release "$RELEASE"
}

# checks that sign-off does not make, on one routed database
own_checks() {
  local label=$1 database=$2 work=$3
  step "floorplan, keep-out and scan targets, $label" env TEABERRY_CHAINS="$(dirname "$database")/scan_chains.txt" \
    openroad -exit -no_init -db "$database" scripts/check_floorplan.tcl
  step "threshold voltage share, $label" openroad -exit -no_init -db "$database" scripts/check_vt.tcl
  step "exponent adder copies apart, $label" env EXP_ODB="$database" openroad -no_init -exit scripts/check_exp_copies.tcl
  step "scan shift simulation through every chain, $label" \
    env SCAN_WORK="$work/scan_shift" bash scripts/scan_shift_sim.sh "$database" "$(dirname "$database")/scan_chains.txt"
  step "four-state reset simulation of the netlist, $label" \
    env GATE_XSIM_WORK="$work/gate_xsim" bash scripts/reset_gate_xsim.sh "$database"
  step "scan_out known after reset in the netlist, $label" \
    env GATE_XSIM_WORK="$work/gate_xsim" bash scripts/reset_gate_xsim.sh "$database" --scan-out
}

# Parts run side by side, each into its own log, and pass when every step
# of each passes.
run_parts() {
  local part status=0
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

# The report must name the activation port group, so that a crash does not
# count as the expected failure.
clock_report_bad() {
  local branch=$CHECKS/clock_report_bad.odb
  local report
  env CLOCK_ODB="$FIX_FINAL" BRANCH_ODB="$branch" openroad -no_init -exit tests/cases/clock_report/deep_branch.tcl || return 1
  report=$(env CLOCK_ODB="$branch" CLOCK_SDC=constraints/teaberry_func.sdc openroad -no_init -exit scripts/clock_report.tcl)
  grep -q "act_.*FAIL" <<< "$report"
}

# A listed sweep that stops before its table must fail, not count as open.
ir_table_written() {
  grep -q "^VDD worst" "$1/ir_offsets.rpt" && grep -q "^VSS worst" "$1/ir_offsets.rpt"
}

# checks_part FOLDER TITLE PART...: sub-parts side by side into FOLDER,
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

# The own checks and views read the fix database alone, so they run beside
# its sign-off.
fix_own_checks() {
  checks_part build/checks/fix_own "own checks and views of the fix database" fix_own || return 1
  manifest input "$FIX_FINAL"
  manifest output build/checks/fix_own/views/teaberry_slow.lib build/checks/fix_own/views/teaberry_fast.lib
}

# The clock report and the IR sweeps read the sign-off run's extraction and
# power, so they follow it.
fix_checks() {
  checks_part build/checks/fix "clock report and IR sweeps of the fix database" fix_clock_ir || return 1
  manifest input "$FIX_FINAL" build/signoff/fix/report.json
  manifest output build/checks/fix/ir_offsets_fixed/ir_offsets.rpt build/checks/fix/ir_offsets_signoff/ir_offsets.rpt
}

case "${1:-}" in
  rel1.0)
    if adopted; then
      rel10_adopt
    else
      rel10_build
    fi
    ;;
  identity | fix_synth | fix | fix_signoff | fix_own_checks | fix_checks)
    "$1"
    ;;
  fix_own)
    own_checks fix "$FIX_FINAL" "$CHECKS"
    step "four-state reset simulation fails with the activation input out of reset, fix" \
      env GATE_XSIM_WORK="$CHECKS/gate_xsim_mutant" bash scripts/reset_gate_xsim.sh "$FIX_FINAL" --mutant
    step "hand-off views, fix" make --no-print-directory views VIEWS_DB=$FIX_RESULTS VIEWS_DIR="$CHECKS/views"
    steps_done
    ;;
  fix_clock_ir)
    step "clock skew, insertion delay and port registers, fix" env CLOCK_ODB="$FIX_FINAL" \
      CLOCK_SDC=constraints/teaberry_func.sdc CLOCK_SPEF="build/signoff/fix/parasitics/SS.spef build/signoff/fix/parasitics/FF.spef" \
      openroad -no_init -exit scripts/clock_report.tcl
    step "clock report fails on a port register behind a deep branch" clock_report_bad
    step "IR drop at every bump offset on sign-off's power, fix" run_parts fix_ir fix_ir_signoff
    steps_done
    ;;
  fix_ir)
    step "IR drop at every bump offset, SRAMs at 4 mW, fix" \
      make --no-print-directory fix_ir_offsets TEABERRY_IR_SRAM=fixed FIX_IR_OUT="$CHECKS/ir_offsets_fixed"
    steps_done
    ;;
  fix_ir_signoff)
    listed ir_offsets_sram_liberty "IR drop at every bump offset, SRAMs 4 mW above their Liberty power, fix" \
      make --no-print-directory fix_ir_offsets TEABERRY_IR_SRAM=signoff FIX_IR_OUT="$CHECKS/ir_offsets_signoff"
    step "IR sweep, SRAMs 4 mW above their Liberty power, ran to its table, fix" ir_table_written "$CHECKS/ir_offsets_signoff"
    steps_done
    ;;
  *)
    echo "usage: $0 rel1.0|identity|fix_synth|fix|fix_signoff|fix_own_checks|fix_checks|fix_own|fix_clock_ir|fix_ir|fix_ir_signoff" >&2
    exit 2
    ;;
esac
