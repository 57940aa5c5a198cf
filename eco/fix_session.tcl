# The session that both stages of make fix open, sourced at the top level
# with fix_database set: the released database or the first stage's, the
# flow's constraints, the kit update's RC and its banned cells, with slack
# reports in the stage's log.
source $::env(SCRIPTS_DIR)/load.tcl

proc report_slack {title} {
  puts "readback_fix: $title"
  foreach corner $::env(CORNERS) {
    puts [format "readback_fix:   %-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
}

# the detailed router's arguments of both stages
proc fix_route_args {} {
  return [list -output_drc $::env(REPORTS_DIR)/6_0_fix_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::fix_database
set ::clock_tree_built 1
log_cmd read_sdc $::env(TEABERRY_FLOW_SDC)
set_propagated_clock [all_clocks]
log_cmd source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X

set banned_cells {}
set stream [open [file join $::env(ECO_KIT) banned_cells.txt]]
foreach name [split [string trim [read $stream]] \n] {
  if {[llength [get_lib_cells -quiet */$name]] > 0} {
    lappend banned_cells $name
  }
}
close $stream
set_dont_use $banned_cells
set_dont_use $::env(DONT_USE_CELLS)
