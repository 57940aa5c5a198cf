#!/bin/bash
# usage: eco/fix.sh START_ODB START_KIT CHAINS OUT_BUILD
# the read-back fix patched into release 1.0's kit-update database, routed,
# reported and streamed by the flow in OUT_BUILD (variant fix)
set -euo pipefail
cd "$(dirname "$0")/.."

start=$(realpath "$1")
kit=$(realpath "$2")
chains=$(realpath "$3")
build=$(realpath -m "$4")
results=$build/results/asap7/teaberry/fix
: "${FLOW_HOME:?FLOW_HOME must name the OpenROAD-flow-scripts flow folder}"
: "${NUM_CORES:=8}"

orfs() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME="$build" FLOW_VARIANT=fix NUM_CORES="$NUM_CORES" \
    RCX_RULES="$kit/rcx_patterns.rules" LAYER_PARASITICS_FILE="$kit/layer_rc.tcl" \
    ECO_KIT="$kit" FIX_START="$start" FIX_CHAINS="$chains" "$@"
}

# The first stage's database and chain list are kept in OUT_BUILD and used again while what
# it read is unchanged, since its detailed route of every net takes over an
# hour: the start, the kit, the chains, its scripts, the flow's settings and
# constraints, the router and the thread count.
first_inputs() {
  local file
  for file in "$start" "$kit/rcx_patterns.rules" "$kit/layer_rc.tcl" "$kit/banned_cells.txt" "$chains" \
    eco/readback_fix.tcl eco/readback_patch.tcl eco/fix_session.tcl flow/route_fix.tcl flow/route_repair.tcl \
    flow/config.mk constraints/teaberry_flow.sdc constraints/teaberry_common.sdc "$(command -v openroad)"; do
    echo "$(sha1sum <"$file" | cut -c1-40) $(basename "$file")"
  done
  echo "threads $NUM_CORES"
}
first=$results/6_0_readback_fix
if [ -f "$first.odb" ] && [ -f "$first.chains" ] && [ -f "$first.inputs" ] && cmp -s <(first_inputs) "$first.inputs"; then
  echo "fix: the first stage's $first.odb is kept, as its inputs are unchanged"
  cp "$first.chains" "$results/scan_chains.txt"
else
  rm -f "$first.odb" "$first.chains" "$first.inputs"
  orfs run RUN_SCRIPT="$PWD/eco/readback_fix.tcl" RUN_LOG_NAME_STEM=6_0_readback_fix
  cp "$results/scan_chains.txt" "$first.chains"
  first_inputs >"$first.inputs"
fi
orfs run RUN_SCRIPT="$PWD/eco/readback_fix_route.tcl" RUN_LOG_NAME_STEM=6_0_readback_fix_route
orfs do-6_final.sdc do-6_report do-gds
openroad -no_init -exit -db "$results/6_final.odb" scripts/check_banned.tcl
FROZEN_ODB="$start" openroad -no_init -exit -db "$results/6_final.odb" eco/check_macros.tcl
