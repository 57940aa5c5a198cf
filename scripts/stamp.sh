#!/bin/bash
# usage: stamp.sh STAMP COMMAND...  runs one part of make signoff
#        stamp.sh check FOLDER      refuses stamps that this checkout did not write
set -uo pipefail
cd "$(dirname "$0")/.."

commit=$(git rev-parse HEAD) || exit 1

field() {
  sed -n "s/^$1 *//p" "$2"
}

# stamps of this commit
if [ "$1" = check ]; then
  folder=$2
  for stamp in "$folder"/*.txt; do
    [ -f "$stamp" ] || continue
    stamped=$(field commit "$stamp")
    if [ "$stamped" != "$commit" ]; then
      echo "stamp: $stamp was written at commit ${stamped:0:7}, and this checkout is at ${commit:0:7}." >&2
      echo "stamp: make signoff resumes a build folder only at the commit that began it; give it an empty build folder." >&2
      exit 1
    fi
    release=$(field release "$stamp")
    if [ -n "$release" ] && [ "$release" != "${RELEASE:-0}" ]; then
      echo "stamp: $stamp was written with RELEASE=$release, and this run has RELEASE=${RELEASE:-0};" \
        "remove it and the stamps after it to run that part again." >&2
      exit 1
    fi
  done
  exit 0
fi

stamp=$1
shift
folder=$(dirname "$stamp")
part=$(basename "$stamp" .txt)
record=$(dirname "$folder")/record.txt
bash "$0" check "$folder" || exit 1

# The part lists what it read and wrote in the manifest, one line each:
# input PATH, output PATH, release N or note TEXT.
export STAMP_MANIFEST=$folder/$part.manifest
mkdir -p "$folder"
rm -f "$stamp" "$STAMP_MANIFEST"
started=$(date -u '+%Y-%m-%d %H:%M:%S UTC')
start=$SECONDS
"$@"
status=$?
elapsed=$((SECONDS - start))
ended=$(date -u '+%Y-%m-%d %H:%M:%S UTC')

cpu=$(lscpu 2>/dev/null | sed -n 's/^Model name: *//p' | head -n 1)
memory=$(awk '/^MemTotal/ {printf "%.0f GiB", $2 / 1048576}' /proc/meminfo)
machine="${cpu:-unknown CPU (no lscpu)}, $(nproc) CPUs, $memory"
tree=clean
[ -n "$(git status --porcelain --untracked-files=no)" ] && tree=modified

# one row for each run of a part, failed ones too
if [ ! -f "$record" ]; then
  echo "# make signoff: each run of a part (elapsed s, NUM_CORES, machine from lscpu, nproc and /proc/meminfo)" >"$record"
  printf '%-12s %-6s %-8s %-24s %9s %7s  %s\n' part result commit "started" elapsed threads "machine; note" >>"$record"
fi
row() {
  printf '%-12s %-6s %-8s %-24s %9s %7s  %s\n' "$part" "$1" "${commit:0:7}" "$started" "$elapsed" "${NUM_CORES:-}" \
    "$machine${2:+; $2}" >>"$record"
}

fail() {
  echo "stamp: $part $1 after $elapsed s; no stamp written" >&2
  row FAIL "$1"
  rm -f "$STAMP_MANIFEST" "$stamp.partial"
  exit 1
}

[ "$status" = 0 ] || fail "failed (exit $status)"
[ -s "$STAMP_MANIFEST" ] || fail "named no outputs"

# hashes of what the part read and wrote
{
  echo "part     $part"
  echo "commit   $commit"
  echo "tree     $tree"
  echo "started  $started"
  echo "ended    $ended"
  echo "elapsed  $elapsed s"
  echo "threads  ${NUM_CORES:-}"
  echo "machine  $machine"
  echo "command  $*"
  while read -r kind path; do
    case $kind in
      input | output)
        [ -f "$path" ] || fail "lists $kind $path, which is missing"
        printf '%-8s %s %10d  %s\n' "$kind" "$(sha1sum <"$path" | cut -c1-40)" "$(stat -L -c %s "$path")" "$path"
        ;;
      *)
        printf '%-8s %s\n' "$kind" "$path"
        ;;
    esac
  done <"$STAMP_MANIFEST"
} >"$stamp.partial" || fail "could not write its stamp"
note=$(field note "$stamp.partial" | paste -sd ';' -)

mv "$stamp.partial" "$stamp"
rm -f "$STAMP_MANIFEST"
row pass "$note"
echo "stamp: $part passed in $elapsed s, stamped in $stamp"
