#!/bin/bash
# usage: signoff_chain.sh FOLDER
# make signoff's stamps on a scratch clone of this working tree in FOLDER,
# with stubs for the flow, the fix and sign-off
set -uo pipefail

# stub parts, run by make in the clone
if [ "${1:-}" = part ]; then
  case $2 in
    rel1.0)
      [ "$REL10_BUILD" = build/rel1.0/build ] || exec bash scripts/signoff.sh rel1.0
      mkdir -p build/rel1.0/build/eco/results/asap7/teaberry/eco
      echo rebuilt >build/rel1.0/build/eco/results/asap7/teaberry/eco/6_final.odb
      printf 'folder build/rel1.0/build\noutput build/rel1.0/build/eco/results/asap7/teaberry/eco/6_final.odb\n' >>"$STAMP_MANIFEST"
      ;;
    identity)
      exec bash scripts/signoff.sh identity
      ;;
    *)
      [ "${FAIL_PART:-}" = "$2" ] && exit 1
      mkdir -p "build/$2"
      echo "$2" >"build/$2/out.txt"
      echo "output build/$2/out.txt" >>"$STAMP_MANIFEST"
      if [ "$2" = fix_signoff ]; then
        echo "release $RELEASE" >>"$STAMP_MANIFEST"
      fi
      ;;
  esac
  exit
fi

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
mkdir -p "$work/bin"
git clone -q "$repo" "$clone" || exit 1
tar -C "$repo" --exclude=./build --exclude=./.git -c . | tar -x -C "$clone"
commit() {
  git -C "$clone" add -A
  git -C "$clone" -c user.name="$(git -C "$repo" config user.name)" -c user.email="$(git -C "$repo" config user.email)" \
    commit -q --allow-empty -m "$1"
}

# Run 12's build is gone with its machine, so a stand-in of small files takes
# its place, and the clone's record of run 12 lists their SHA-1.
run12=$work/run12
while read -r expected size path; do
  mkdir -p "$run12/$(dirname "$path")"
  echo "run 12 $path" >"$run12/$path"
  printf '%s %10d  %s\n' "$(sha1sum <"$run12/$path" | cut -c1-40)" "$(stat -c %s "$run12/$path")" "$path"
done < <(grep -v '^#' "$clone/runs/12/sha1.txt") >"$work/sha1.txt"
{
  grep '^#' "$clone/runs/12/sha1.txt"
  cat "$work/sha1.txt"
} >"$clone/runs/12/sha1.txt"
commit "working tree"

# build folder of the clone
fresh_build() {
  mkdir -p "$work/$1"
  ln -sfn "$work/$1" "$clone/build"
  git -C "$clone" worktree prune
}
fresh_build build
printf '#!/bin/bash\necho "stub signoff $* in $PWD"\necho "SIGNOFF ${STUB_SIGNOFF:-PASS}"\n' >"$work/bin/signoff"
chmod +x "$work/bin/signoff"
export PATH=$work/bin:$PATH

chain() {
  make -C "$clone" --no-print-directory "$@" SIGNOFF_PART="bash tests/signoff_chain.sh part" NUM_CORES=4 >"$work/make.log" 2>&1
  status=$?
  cat "$work/make.log"
  return $status
}

stamps=$clone/build/stamps
ran() {
  grep -o "^stamp: [a-z_.0-9]* passed" "$work/make.log" | cut -d' ' -f2 | paste -sd ' ' -
}

identity_fails() {
  ! STUB_SIGNOFF=FAIL chain signoff && [ -f "$stamps/rel1.0.txt" ] && [ ! -f "$stamps/identity.txt" ] \
    && grep -q "^identity .*FAIL" "$clone/build/record.txt"
}

fix_fails() {
  ! FAIL_PART=fix chain signoff && [ "$(ran)" = "identity fix_synth" ] && [ ! -f "$stamps/fix.txt" ] \
    && grep -q "^note .*differs from run 12's.*SIGNOFF PASS" "$stamps/identity.txt"
}

dry_run_lists_rest() {
  chain -n signoff && ! grep -q "stamps/identity.txt\|stamps/fix_synth.txt" "$work/make.log" \
    && grep -q "stamps/fix.txt" "$work/make.log" && grep -q "stamps/fix_own_checks.txt" "$work/make.log" \
    && grep -q "stamps/fix_checks.txt" "$work/make.log"
}

rerun_finishes() {
  local before
  before=$(cat "$stamps/rel1.0.txt" "$stamps/identity.txt" "$stamps/fix_synth.txt" | sha1sum)
  chain signoff && [ "$(ran)" = "fix fix_own_checks fix_signoff fix_checks" ] \
    && [ "$(cat "$stamps/rel1.0.txt" "$stamps/identity.txt" "$stamps/fix_synth.txt" | sha1sum)" = "$before" ]
}

third_run_idle() {
  local rows
  rows=$(wc -l <"$clone/build/record.txt")
  chain signoff && [ -z "$(ran)" ] && [ "$(wc -l <"$clone/build/record.txt")" = "$rows" ]
}

release_refused() {
  ! chain signoff RELEASE=1 && grep -q "fix_signoff.txt was written with RELEASE=0" "$work/make.log" && [ -z "$(ran)" ]
}

other_commit_refused() {
  commit "next" || return 1
  ! chain signoff && grep -q "was written at commit" "$work/make.log" && [ -z "$(ran)" ]
}

# a stub of release 1.0's make eco, which must run in release 1.0's checkout
# without this make's settings or command-line variables
built_at_rel10() {
  local rel10 paths
  rel10=$(git -C "$clone" rev-parse 00274ee)
  paths=$(awk '!/^#/ {printf "%s ", $3}' "$clone/runs/12/sha1.txt")
  mkdir -p "$work/make_bin"
  {
    echo '#!/bin/bash'
    echo 'echo "stub make $* in $PWD, MAKEFLAGS '"'"'${MAKEFLAGS:-}'"'"' TEABERRY_BUILD '"'"'${TEABERRY_BUILD:-}'"'"'"'
    echo "[ \"\$(git rev-parse HEAD)\" = $rel10 ] || exit 1"
    echo "for path in $paths; do"
    echo '  mkdir -p "build/$(dirname "$path")" && echo stub >"build/$path"'
    echo 'done'
  } >"$work/make_bin/make"
  chmod +x "$work/make_bin/make"
  fresh_build own
  (cd "$clone" && PATH=$work/make_bin:$PATH MAKEFLAGS=-k TEABERRY_BUILD=elsewhere NUM_CORES=4 \
    bash scripts/stamp.sh build/stamps/rel1.0.txt bash scripts/signoff.sh rel1.0) >"$work/make.log" 2>&1
  status=$?
  cat "$work/make.log"
  [ $status = 0 ] && grep -q "stub make .*eco NUM_CORES=4 in .*/rel1.0/src, MAKEFLAGS '' TEABERRY_BUILD ''" "$work/make.log" \
    && [ "$(readlink "$clone/build/rel1.0/src/build")" = ../build ] && [ "$(readlink "$clone/build/rel1.0/partial")" = build ] \
    && grep -q "^output .* build/rel1.0/build/eco/kit/setRC.tcl" "$stamps/rel1.0.txt" \
    && grep -q "^note .*built by make eco NUM_CORES=4 at 00274ee" "$stamps/rel1.0.txt"
}

adopted() {
  fresh_build adopted
  chain build/stamps/identity.txt REL10_BUILD="$run12" && grep -q "^note .*adopted, SHA-1 matches run 12" "$stamps/rel1.0.txt" \
    && grep -q "^note .*as run 12's" "$stamps/identity.txt"
}

# a kept build with another database, or with run 12's and a
# kit file one byte off
refused() {
  local fake=$work/fake_$1
  mkdir -p "$fake/eco/results/asap7/teaberry/eco" "$fake/teaberry/results/asap7/teaberry/base"
  cp -r "$run12/eco/kit" "$fake/eco/"
  cp "$run12/teaberry/results/asap7/teaberry/base/scan_chains.txt" "$fake/teaberry/results/asap7/teaberry/base/"
  if [ "$1" = database ]; then
    echo "another database" >"$fake/eco/results/asap7/teaberry/eco/6_final.odb"
  else
    ln -s "$run12/eco/results/asap7/teaberry/eco/6_final.odb" "$fake/eco/results/asap7/teaberry/eco/6_final.odb"
    printf 'X' | dd of="$fake/eco/kit/rcx_patterns.rules" bs=1 seek=5 conv=notrunc status=none
  fi
  fresh_build "refused_$1"
  ! chain build/stamps/rel1.0.txt REL10_BUILD="$fake" && grep -q "not [0-9a-f]* as in run 12's record" "$work/make.log" \
    && grep -q "so it is not adopted" "$work/make.log" && [ ! -f "$stamps/rel1.0.txt" ]
}

# a kept build of another make signoff, with its rel1.0 stamp beside it;
# with a kit file changed after the stamp it is refused
stamp_adopted() {
  local kept=$work/kept_$1 path
  mkdir -p "$kept/stamps"
  {
    echo "commit   0000000000000000000000000000000000000000"
    echo "note     built by make eco NUM_CORES=4 at 00274ee"
  } >"$kept/stamps/rel1.0.txt"
  for path in eco/results/asap7/teaberry/eco/6_final.odb teaberry/results/asap7/teaberry/base/scan_chains.txt \
    $(awk '!/^#/ && $3 ~ /^eco\/kit\// {print $3}' "$clone/runs/12/sha1.txt"); do
    mkdir -p "$kept/rel1.0/build/$(dirname "$path")"
    echo "kept $path" >"$kept/rel1.0/build/$path"
    printf 'output   %s %10d  build/rel1.0/build/%s\n' "$(sha1sum <"$kept/rel1.0/build/$path" | cut -c1-40)" 0 "$path" \
      >>"$kept/stamps/rel1.0.txt"
  done
  fresh_build "stamp_$1"
  if [ "$1" = kit ]; then
    echo "changed" >>"$kept/rel1.0/build/eco/kit/banned_cells.txt"
    ! chain build/stamps/rel1.0.txt REL10_BUILD="$kept/rel1.0/build" \
      && grep -q "banned_cells.txt has SHA-1 .* as in $kept/stamps/rel1.0.txt" "$work/make.log" && [ ! -f "$stamps/rel1.0.txt" ]
  else
    chain build/stamps/identity.txt REL10_BUILD="$kept/rel1.0/build" \
      && grep -q "^note .*adopted, SHA-1 matches the rel1.0 stamp $kept/stamps/rel1.0.txt" "$stamps/rel1.0.txt" \
      && grep -q "^note .*differs from run 12's.*SIGNOFF PASS" "$stamps/identity.txt" \
      && [ "$(readlink "$clone/build/rel1.0/src/build")" = "$kept/rel1.0/build" ]
  fi
}

shallow_refused() {
  local shallow=$work/shallow
  git clone -q --depth 1 "file://$repo" "$shallow" || return 1
  tar -C "$repo" --exclude=./build --exclude=./.git -c . | tar -x -C "$shallow"
  ln -s "$work/shallow_build" "$shallow/build"
  ! bash "$shallow/scripts/signoff.sh" rel1.0 2>&1 | tee "$work/make.log" && grep -q "00274ee .* not in this clone" "$work/make.log"
}

step "a part that fails writes no stamp (release 1.0's sign-off fails)" identity_fails
step "release 1.0's sign-off of a database unlike run 12's passes, then the fix fails" fix_fails
step "make -n lists only the parts without a stamp" dry_run_lists_rest
step "a rerun does only the parts without a stamp" rerun_finishes
step "a third run does nothing" third_run_idle
step "a release run refuses a sign-off stamped without --release" release_refused
step "a build folder of another commit is refused" other_commit_refused
step "release 1.0 is built by its own make eco in its own checkout" built_at_rel10
step "a kept build of run 12 is adopted" adopted
step "a kept build with another kit-update database is refused" refused database
step "a kept build with a kit file one byte off is refused" refused kit
step "a kept build of another make signoff is adopted by its stamp and signed off" stamp_adopted database
step "a kept build with a kit file changed after its stamp is refused" stamp_adopted kit
step "a clone without release 1.0's commit is refused" shallow_refused
steps_done
