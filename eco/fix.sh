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

orfs run RUN_SCRIPT="$PWD/eco/readback_fix.tcl" RUN_LOG_NAME_STEM=6_0_readback_fix
orfs run RUN_SCRIPT="$PWD/eco/readback_fix_route.tcl" RUN_LOG_NAME_STEM=6_0_readback_fix_route
orfs do-6_final.sdc do-6_report do-gds
openroad -no_init -exit -db "$results/6_final.odb" scripts/check_banned.tcl
FROZEN_ODB="$start" openroad -no_init -exit -db "$results/6_final.odb" eco/check_macros.tcl
