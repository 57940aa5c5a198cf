# step NAME COMMAND...: runs one check and counts it
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# listed KEY NAME COMMAND...: a check that is known to fail, with its row in
# signoff/pending under KEY; it runs and counts as open while it fails
open=0
listed() {
  local key=$1 name=$2
  shift 2
  echo "== $name (listed under $key)"
  if ! grep -q "^$key " signoff/pending; then
    failed=$((failed + 1))
    echo "== $name: FAIL, no row $key in signoff/pending"
  elif "$@"; then
    failed=$((failed + 1))
    echo "== $name: passes, so the row $key must leave signoff/pending"
  else
    open=$((open + 1))
    echo "== $name: open ($key)"
  fi
}

steps_done() {
  echo "$passed passed, $failed failed, $open open"
  [ "$failed" -eq 0 ]
}
