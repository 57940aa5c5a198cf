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

# beside NAME COMMAND...: starts a step in the background with its output in
# a log of its own under $STEP_LOGS; gather waits for those steps, prints each
# log as its step ends and counts it
declare -A beside_logs=()
declare -A beside_names=()

beside() {
  local name=$1
  shift
  local log=$STEP_LOGS/${name//[^a-zA-Z0-9]/_}.log
  mkdir -p "$STEP_LOGS"
  (
    step "$name" "$@"
    [ "$failed" -eq 0 ]
  ) >"$log" 2>&1 &
  beside_logs[$!]=$log
  beside_names[$!]=$name
}

# A step whose shell was killed or whose log is gone counts as failed, even if
# its command had printed a pass.
gathered() {
  local pid=$1 status=$2
  local log=${beside_logs[$pid]} name=${beside_names[$pid]}
  unset "beside_logs[$pid]" "beside_names[$pid]"
  if [ -f "$log" ]; then
    cat "$log"
  else
    echo "== $name: no log $log"
  fi
  if [ "$status" -eq 0 ] && [ -f "$log" ] && grep -qF "== $name: pass (" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -qF "== $name: FAIL (" "$log" 2>/dev/null || echo "== $name: FAIL, exit status $status and no pass in its log"
  fi
}

# Bash drops a job killed by a signal from its table once it has reported it,
# so wait -n no longer sees it; wait PID still returns its status.
gather() {
  local pid status
  while [ ${#beside_logs[@]} -gt 0 ]; do
    pid=
    wait -n -p pid "${!beside_logs[@]}" 2>/dev/null
    status=$?
    if [ -n "$pid" ]; then
      gathered "$pid" $status
      continue
    fi
    for pid in "${!beside_logs[@]}"; do
      wait "$pid"
      gathered "$pid" $?
    done
  done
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
