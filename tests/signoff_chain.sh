#!/bin/bash
# usage: signoff_chain.sh FOLDER
# make signoff's stamps on a scratch clone of this working tree in FOLDER,
# with stubs for the flow, sign-off and the checks
set -uo pipefail

# meet PART OTHER: waits for OTHER to start, so that a part run alone fails
meet() {
  touch "build/$1.started"
  for _ in $(seq 100); do
    [ -f "build/$2.started" ] && return 0
    sleep 0.2
  done
  echo "stub: $1 ran without $2 beside it" >&2
  return 1
}

# stub parts, run by make in the clone; the flow and sign-off parts are
# scripts/signoff.sh's own, on stub tools
case "${1:-}" in
  meet)
    meet "$2" "$3"
    exit
    ;;
  part)
    case $2 in
      flow)
        PATH=$FLOW_STUBS:$PATH exec bash scripts/signoff.sh flow
        ;;
      signoff)
        exec bash scripts/signoff.sh signoff
        ;;
    esac
    [ "${FAIL_PART:-}" = "$2" ] && exit 1
    if [ "$2" = own_checks ] && [ -n "${MEET:-}" ]; then
      meet own_checks signoff || exit 1
    fi
    mkdir -p "build/$2"
    echo "$2" >"build/$2/out.txt"
    echo "output build/$2/out.txt" >>"$STAMP_MANIFEST"
    exit
    ;;
esac

if [ $# != 1 ]; then
  echo "usage: $0 FOLDER" >&2
  exit 2
fi
repo=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "$1")
clone=$work/clone
source "$repo/scripts/steps.sh"

# clone with the working tree on top, committed
rm -rf "$work"
mkdir -p "$work/bin" "$work/flow_bin"
git clone -q "$repo" "$clone" || exit 1
tar -C "$repo" --exclude=./build --exclude=./.git -c . | tar -x -C "$clone"
commit() {
  git -C "$clone" add -A
  git -C "$clone" -c user.name="signoff chain" -c user.email="signoff.chain@localhost" commit -q --allow-empty -m "$1"
}
commit "working tree"

fresh_build() {
  mkdir -p "$work/$1"
  ln -sfn "$work/$1" "$clone/build"
}

# stub tools: the flow's make writes every view and the kit files but
# MISSING_VIEW, the banned-cell check finds STUB_BANNED cells, and sign-off
# ends on SIGNOFF STUB_SIGNOFF
cat >"$work/flow_bin/make" <<'EOF'
#!/bin/bash
echo "stub make $*"
results=build/teaberry/results/asap7/teaberry/base
mkdir -p "$results" build/kit
for view in 1_2_yosys.v 6_final.odb 6_final.v 6_final.gds 6_final.def 6_final.spef 6_final.sdc scan_chains.txt; do
  [ "$view" = "${MISSING_VIEW:-}" ] || echo "$view" >"$results/$view"
done
for file in rcx_patterns.rules setRC.tcl banned_cells.txt; do
  echo "$file" >"build/kit/$file"
done
EOF
cat >"$work/flow_bin/openroad" <<'EOF'
#!/bin/bash
echo "stub openroad $*"
[ "$*" = "-no_init -exit -db build/teaberry/results/asap7/teaberry/base/6_final.odb scripts/check_banned.tcl" ] || exit 1
banned=${STUB_BANNED:-0}
echo "check_banned: $banned banned of 100 instances in teaberry $([ "$banned" = 0 ] && echo PASS || echo FAIL)"
[ "$banned" = 0 ]
EOF
cat >"$work/bin/signoff" <<'EOF'
#!/bin/bash
echo "stub signoff $*"
while [ $# -gt 0 ]; do
  [ "$1" = --out ] && out=$2
  shift
done
mkdir -p "$out"
echo "{}" >"$out/report.json"
if [ -n "${MEET:-}" ]; then
  bash tests/signoff_chain.sh meet signoff own_checks || exit 1
fi
echo "SIGNOFF ${STUB_SIGNOFF:-PASS} teaberry"
EOF
chmod +x "$work"/bin/* "$work"/flow_bin/*
export PATH=$work/bin:$PATH FLOW_STUBS=$work/flow_bin

chain() {
  make -C "$clone" --no-print-directory "$@" SIGNOFF_PART="bash tests/signoff_chain.sh part" NUM_CORES=4 >"$work/make.log" 2>&1
  status=$?
  cat "$work/make.log"
  return $status
}

stamps=$clone/build/stamps
record=$clone/build/record.txt
ran() {
  grep -o "^stamp: [a-z_]* passed" "$work/make.log" | cut -d' ' -f2 | paste -sd ' ' -
}

# failed PART MESSAGE: no stamp, a FAIL row and the part's reason in the log
failed() {
  [ ! -f "$stamps/$1.txt" ] && grep -q "^$1  *FAIL " "$record" && grep -q "$2" "$work/make.log"
}

flow_view_missing() {
  ! MISSING_VIEW=6_final.def chain signoff && [ -z "$(ran)" ] && ! grep -q "^stub openroad" "$work/make.log" \
    && failed flow "flow: the flow wrote no build/teaberry/results/asap7/teaberry/base/6_final.def"
}

flow_banned() {
  ! STUB_BANNED=1 chain signoff && [ -z "$(ran)" ] && failed flow "check_banned: 1 banned of 100"
}

signoff_open() {
  ! STUB_SIGNOFF=OPEN chain signoff && [ "$(ran)" = flow ] \
    && failed signoff "signoff: the last line of build/signoff/teaberry.log is not SIGNOFF PASS" \
    && [ ! -d "$clone/build/signoff/teaberry" ] && grep -q "^input .* build/kit/rcx_patterns.rules" "$stamps/flow.txt"
}

dry_run_lists_rest() {
  chain -n signoff && ! grep -q "stamps/flow.txt" "$work/make.log" \
    && grep -q "stamps/signoff.txt" "$work/make.log" && grep -q "stamps/own_checks.txt" "$work/make.log" \
    && grep -q "stamps/checks.txt" "$work/make.log"
}

rerun_finishes() {
  local before
  before=$(sha1sum <"$stamps/flow.txt")
  chain signoff && [ "$(ran)" = "signoff checks own_checks" ] && [ "$(sha1sum <"$stamps/flow.txt")" = "$before" ] \
    && grep -q "^stub signoff run signoff/teaberry.toml -j 4 --record --out build/signoff/teaberry.partial$" "$work/make.log" \
    && grep -q "^release  *0$" "$stamps/signoff.txt" && [ -f "$clone/build/signoff/teaberry/report.json" ]
}

third_run_idle() {
  local rows
  rows=$(wc -l <"$record")
  chain signoff && [ -z "$(ran)" ] && [ "$(wc -l <"$record")" = "$rows" ]
}

signoff_again() {
  rm "$stamps/signoff.txt"
  chain signoff && [ "$(ran)" = "signoff checks" ]
}

release_refused() {
  ! chain signoff RELEASE=1 && grep -q "signoff.txt was written with RELEASE=0" "$work/make.log" && [ -z "$(ran)" ]
}

# row PART: the line of the part's row in the record
row() {
  awk -v part="$1" '$1 == part {print NR}' "$record"
}

# sign-off and the own checks wait for each other
side_by_side() {
  fresh_build side_by_side
  MEET=1 chain -j2 signoff RELEASE=1 && [ "$(ran | tr ' ' '\n' | sort | paste -sd ' ' -)" = "checks flow own_checks signoff" ] \
    && [ "$(row flow)" = 3 ] && [ "$(row checks)" -gt "$(row signoff)" ] \
    && grep -q "^stub signoff run signoff/teaberry.toml -j 4 --release --out build/signoff/teaberry.partial$" "$work/make.log" \
    && grep -q "^release  *1$" "$stamps/signoff.txt"
}

other_commit_refused() {
  commit "next" || return 1
  ! chain signoff && grep -q "was written at commit" "$work/make.log" && [ -z "$(ran)" ]
}

fresh_build build
step "the flow part stops at a missing view and writes no stamp" flow_view_missing
step "the flow part fails on a banned cell" flow_banned
step "the sign-off part fails on a verdict other than SIGNOFF PASS" signoff_open
step "make -n lists only the parts without a stamp" dry_run_lists_rest
step "a rerun does only the parts without a stamp" rerun_finishes
step "a third run does nothing" third_run_idle
step "a sign-off run again is followed by the checks, not the own checks" signoff_again
step "a release run refuses a sign-off stamped without --release" release_refused
step "make -j2 runs sign-off and the own checks side by side, with --release" side_by_side
step "a build folder of another commit is refused" other_commit_refused
steps_done
