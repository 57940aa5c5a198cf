# make fix, second stage, in a session of its own on the first stage's
# 6_0_readback_fix.odb: the route stage's repair on extraction and its
# rounds (flow/route_fix.tcl), fill, and the slack on the kit update's RC
set fix_database $::env(RESULTS_DIR)/6_0_readback_fix.odb
source [file join [file dirname [info script]] fix_session.tcl]

set ::teaberry_route_logs 6_0_readback_fix*.log
set all_args [fix_route_args]
source $::env(POST_DETAIL_ROUTE_TCL)
check_antennas
if {![design_is_routed]} {
  error "readback_fix: unrouted nets after detailed route"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack "patched layout, raised capacitance"
