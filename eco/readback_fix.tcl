# make fix, first stage, through the flow's run target with FIX_START
# (release 1.0's kit-update 6_final.odb), FIX_CHAINS (its scan chain list),
# ECO_KIT, RCX_RULES and LAYER_PARASITICS_FILE from the kit update: the patch,
# its placement and the detailed route of every signal net, written as
# 6_0_readback_fix.odb. eco/readback_fix_route.tcl repairs and finishes it in
# a session of its own.
set fix_database $::env(FIX_START)
source [file join [file dirname [info script]] fix_session.tcl]
source [file join [file dirname [info script]] readback_patch.tcl]
set block [ord::get_db_block]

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
  if {[lsearch -exact $::banned_cells [[$inst getMaster] getName]] >= 0} {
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

# detailed route alone: the router keeps its pin access data for the rest of
# a session, and a repair that adds cells before a second route in the same
# session stopped it with a segmentation fault in pin access (run 16)
source $::env(POST_DETAIL_ROUTE_TCL)
set ::teaberry_route_logs 6_0_readback_fix*.log
teaberry_detailed_route [fix_route_args]
write_chains $chains [file join $::env(RESULTS_DIR) scan_chains.txt]
orfs_write_db $::env(RESULTS_DIR)/6_0_readback_fix.odb
