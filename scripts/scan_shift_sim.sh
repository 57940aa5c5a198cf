#!/bin/bash
# usage: scripts/scan_shift_sim.sh [DATABASE] [CHAIN_LIST]
# The chain list defaults to scan_chains.txt beside the database.
# SCAN_WORK sets the build directory (default build/scan_shift).
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${1:-$repo/build/teaberry/results/asap7/teaberry/base/3_place.odb}")
chains=$(realpath -m "${2:-$(dirname "$database")/scan_chains.txt}")
work=$(realpath -m "${SCAN_WORK:-$repo/build/scan_shift}")
threads=4
check=scan
start=$SECONDS

source "$repo/scripts/netlist_models.sh"

for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || fail "$tool not on PATH"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$chains" ] || fail "no chain list $chains"

netlist_models
rm -rf "$work/obj"

# Verilator randomizes the initial flop state, so only shifted-in bits can pass.
run_step verilate verilator --binary --timing -j $threads --timescale 1ps/1ps \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS -O1 --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  "$repo/tests/scan/scan_shift_tb.sv" "$repo/tests/scan/integrated_clock_gate.sv" \
  "$repo"/macros/*.sv "$work/clock_gates.v" "$work/cells.v" "$work/netlist.v"

"$work/obj/scan_shift" +chains="$chains" +verilator+rand+reset+2 +verilator+seed+7 >"$work/simulate.log" 2>&1
status=$?
grep '^scan: ' "$work/simulate.log" | grep -v 'all [0-9]* chains PASS'
passes=$(grep -c '^scan: chain [0-9]* length [0-9]* PASS' "$work/simulate.log")
if [ $status -ne 0 ] || [ "$passes" -ne 16 ] || ! grep -q '^scan: all 16 chains PASS' "$work/simulate.log"; then
  grep -q '^scan: chain' "$work/simulate.log" || tail -n 20 "$work/simulate.log"
  fail "$passes of 16 chains pass, simulation exit $status ($((SECONDS - start)) s)"
fi
echo "scan: PASS, 16 chains flushed in $((SECONDS - start)) s"
