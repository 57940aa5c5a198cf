#!/bin/bash
# usage: scripts/unit_benches.sh [BENCH.sv ...]
# Without arguments every bench in tests/unit runs. Each file holds one module
# of its own name. UNIT_JOBS benches build and run at a time (default 2), in
# UNIT_WORK (default build/unit).
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${UNIT_JOBS:-2}
work=${UNIT_WORK:-build/unit}
build_seconds=900
run_seconds=300
start=$SECONDS

if [ $# -gt 0 ]; then
  benches=("$@")
else
  benches=(tests/unit/*_tb.sv)
fi

command -v verilator >/dev/null || { echo "unit: verilator not on PATH" >&2; exit 1; }
for bench in "${benches[@]}"; do
  [ -f "$bench" ] || { echo "unit: no bench $bench" >&2; exit 1; }
done

# The kit's clock gate has no simulation model, so the reset bench's
# stand-in is compiled with the RTL.
sources=(rtl/*.sv macros/*.sv tests/xsim/ICGx1_ASAP7_75t_L.sv)

# A bench passes on its own pass line, never on the exit status alone: some
# print FAIL and end with $finish, which exits 0.
run_bench() {
  local bench=$1
  local name folder began built status line
  name=$(basename "$bench" .sv)
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  began=$SECONDS

  timeout $build_seconds verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$name" -Itests/unit -I"$(dirname "$bench")" -Mdir "$folder/obj" -o sim \
    "$bench" "${sources[@]}" >"$folder/build.log" 2>&1
  status=$?
  built=$((SECONDS - began))
  if [ $status -eq 124 ]; then
    echo "$name FAIL, build timed out after $build_seconds s" >"$folder/verdict"
    return
  elif [ $status -ne 0 ]; then
    line=$(grep -m 1 '%Error' "$folder/build.log")
    echo "$name FAIL, does not build: ${line:-exit $status}" >"$folder/verdict"
    return
  fi

  timeout $run_seconds "$folder/obj/sim" >"$folder/run.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "$name FAIL, timed out after $run_seconds s" >"$folder/verdict"
    return
  fi
  line=$(grep -m 1 -E '(^|[ ,])FAIL\b|%Error|%Fatal' "$folder/run.log")
  if [ $status -ne 0 ] || [ -n "$line" ]; then
    echo "$name FAIL, exit $status: ${line:-$(tail -n 1 "$folder/run.log")}" >"$folder/verdict"
    return
  fi
  line=$(grep -m 1 -E '^PASS |, PASS$' "$folder/run.log")
  if [ -z "$line" ]; then
    echo "$name FAIL, no pass line" >"$folder/verdict"
    return
  fi
  echo "$name PASS, $line (build $built s, run $((SECONDS - began - built)) s)" >"$folder/verdict"
}

for bench in "${benches[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_bench "$bench" &
done
wait

# a bench without a verdict crashed the runner
passes=0
for bench in "${benches[@]}"; do
  verdict=$work/$(basename "$bench" .sv)/verdict
  if [ -f "$verdict" ]; then
    echo "unit: $(cat "$verdict")"
    grep -q '^[^ ]* PASS, ' "$verdict" && passes=$((passes + 1))
  else
    echo "unit: $(basename "$bench" .sv) FAIL, no verdict"
  fi
done

echo "unit: $passes of ${#benches[@]} benches PASS ($((SECONDS - start)) s)"
[ "$passes" -eq "${#benches[@]}" ]
