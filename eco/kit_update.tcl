# make eco, through the flow's run target with ECO_START (the signed-off
# 6_final.odb), ECO_KIT, RCX_RULES and LAYER_PARASITICS_FILE from the kit update
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] replace_banned.tcl]

proc report_slack {title} {
    puts "kit_update: $title"
    foreach corner $::env(CORNERS) {
        puts [format "kit_update:   %-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $corner \
            [sta::worst_slack -corner $corner -max] \
            [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min]]
    }
}

proc banned_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::banned_pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# signed-off database and its constraints against the built tree
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
log_cmd read_sdc $::env(TEABERRY_FLOW_SDC)
set_propagated_clock [all_clocks]
log_cmd source $::env(LAYER_PARASITICS_FILE)
check_tables

# signed-off layout under the raised capacitance
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack "signed-off layout, raised capacitance"
report_cell_usage

# banned cells swapped or rebuilt
set frozen_masters [dict create]
foreach inst [$block getInsts] {
    dict set frozen_masters [$inst getName] [$inst getMaster]
}
puts "kit_update: [banned_count] banned cells of [llength [$block getInsts]]"
remove_fillers
set replaced [replace_banned]
foreach {name entry} [lsort -stride 2 -index {1 0} -integer -decreasing $replaced] {
    puts [format "kit_update: %-26s %6d  %s" $name {*}$entry]
}
if {[banned_count] != 0} {
    error "kit_update: [banned_count] banned cells left"
}
global_connect

# The new cells must not come back through repair.
set banned_cells {}
set stream [open [file join $::env(ECO_KIT) banned_cells.txt]]
foreach name [split [string trim [read $stream]] \n] {
    if {[llength [get_lib_cells -quiet */$name]] > 0} {
        lappend banned_cells $name
    }
}
close $stream
puts "kit_update: [llength $banned_cells] banned cells in the Liberty set dont_use"
set_dont_use $banned_cells
set_dont_use $::env(DONT_USE_CELLS)

# Only new and resized cells move in legalisation. Macros are FIRM and stay.
proc lock_unchanged {frozen_masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen_masters $name]
            && [dict get $frozen_masters $name] eq [$inst getMaster]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
set locked [lock_unchanged $frozen_masters]
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net is routed again, because a third of the cells changed and most
# signal nets touch one of them (counted here). The old wires would only block
# the router.
set touched 0
set signal 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![dict exists $frozen_masters $name]
            || [dict get $frozen_masters $name] ne [[$iterm getInst] getMaster]} {
            incr touched
            break
        }
    }
}
puts "kit_update: $touched of $signal signal nets touch a new or replaced cell"
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd pin_access
log_cmd global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
estimate_parasitics -global_routing
report_slack "after replacement, global route estimate"

# repair at both corners with the raised layer RC
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
    repair_design_helper
    log_cmd global_route -start_incremental
    set locked [lock_unchanged $frozen_masters]
    log_cmd detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    log_cmd global_route -end_incremental
    estimate_parasitics -global_routing

    repair_timing_helper -setup
    repair_timing_helper -hold

    # The hold buffers take back some of the setup slack.
    repair_timing_helper -setup
    log_cmd global_route -start_incremental
    log_cmd detailed_placement
    log_cmd global_route -end_incremental
    estimate_parasitics -global_routing
    report_slack "after repair, global route estimate"
}

# The repair's buffers have no supply connection until here. Left to the
# route stage, they made it route 739 nets a second time.
check_placement -verbose
global_connect

# The kit has no antenna rules, so there is nothing to repair after routing.
# The route is run again after DRT-1231 (flow/route_fix.tcl), whose pins it
# finds in this stage's log.
source $::env(POST_DETAIL_ROUTE_TCL)
set ::teaberry_route_logs 6_0_kit_update*.log
set all_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
teaberry_detailed_route $all_args
source $::env(POST_DETAIL_ROUTE_TCL)
check_antennas
if {![design_is_routed]} {
    error "kit_update: unrouted nets after detailed route"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The flow's final report and GDS stream start from these. They are written
# ahead of the extraction, which rewrites the routed wires in the router's
# session (flow/route_repair.tcl).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# routed ECO layout under the raised capacitance
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack "ECO layout, raised capacitance"
report_cell_usage
