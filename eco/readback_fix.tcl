# make fix, through the flow's run target with FIX_START (release 1.0's
# kit-update 6_final.odb), FIX_CHAINS (its scan chain list), ECO_KIT,
# RCX_RULES and LAYER_PARASITICS_FILE from the kit update
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] readback_patch.tcl]

proc report_slack {title} {
  puts "readback_fix: $title"
  foreach corner $::env(CORNERS) {
    puts [format "readback_fix:   %-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
}

# released database and its constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(FIX_START)
set block [ord::get_db_block]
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

set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
set chains [read_chains $::env(FIX_CHAINS)]

# netlist change
log_cmd global_route -start_incremental
remove_fillers
patch_readback
patch_scan_out
foreach inst $::patch_added {
  if {[lsearch -exact $banned_cells [[$inst getMaster] getName]] >= 0} {
    error "readback_fix: [$inst getName] is a banned [[$inst getMaster] getName]"
  }
}

# new cells beside the pins they connect, then legalized alone
foreach inst $::patch_added {
  place_near_pins $inst
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# clock leaves and scan chains for the new flip-flops
set chains [hook_new_flops $chains]
global_connect

log_cmd global_route -end_incremental
estimate_parasitics -global_routing
report_slack "after the patch, global route estimate"

# Every signal net loses its wire and is routed again along its global route
# guide, which the untouched nets keep from the kit update. With their wires
# kept, the router stopped at 1,585 markers around the new cells (run 14).
set patched 0
foreach net [lsort -unique $::patch_nets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    incr patched
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    error "readback_fix: net [$net getName] has no global route guide"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "readback_fix: [llength $::patch_added] cells added, [llength $::patch_removed] removed,\
  $patched signal nets changed, $rerouted signal nets to route"

# detailed route, then the route stage's repair on extraction
source $::env(POST_DETAIL_ROUTE_TCL)
set ::teaberry_route_logs 6_0_readback_fix*.log
set all_args [list -output_drc $::env(REPORTS_DIR)/6_0_fix_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
teaberry_detailed_route $all_args
source $::env(POST_DETAIL_ROUTE_TCL)
check_antennas
if {![design_is_routed]} {
  error "readback_fix: unrouted nets after detailed route"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
write_chains $chains [file join $::env(RESULTS_DIR) scan_chains.txt]

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack "patched layout, raised capacitance"
