# make fix, second stage, in a session of its own on the first stage's
# 6_0_readback_fix.odb: the route stage's repair on extraction
# (flow/route_repair.tcl), the route of every net again, fill, and the slack
# on the kit update's RC
set fix_database $::env(RESULTS_DIR)/6_0_readback_fix.odb
source [file join [file dirname [info script]] fix_session.tcl]

# Sign-off's electrical check asks for a buffer or pad at each port that
# switches. The first stage's patch put each scan_out gate after the port
# buffer of release 1.0's stitch (scan_out_buffer_N), so the gate drove its
# port straight (run 17). Here the two swap places in the chain: the chain's
# end feeds the gate, the gate the buffer, and the buffer, at the port, the
# port. No cell is added or moved, and every net is routed again below. The
# swap is made here, not in the patch, so that the first stage's routed
# database is kept.
source [file join [file dirname [info script]] readback_patch.tcl]
proc patch_port_buffers {} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < 16} {incr chain} {
    set gate scan_out_gate_$chain
    set buffer scan_out_buffer_$chain
    set end [pin_net $buffer A]
    set middle [pin_net $buffer Y]
    set port [pin_net $gate Y]
    if {[pin_net $gate A] ne $middle || [[$block findBTerm "scan_out\[$chain\]"] getNet] ne [$block findNet $port]} {
      error "readback_fix: scan_out\[$chain\] is not driven through $buffer and then $gate"
    }
    patch_rewire $gate A $end
    patch_rewire $buffer Y $port
    patch_rewire $gate Y $middle
    patch_rewire $buffer A $middle
  }
  foreach net [lsort -unique $::patch_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "readback_fix: each scan_out gate now drives its port buffer, [llength [lsort -unique $::patch_nets]] nets changed"
}

# The route stage's repair on the routed extraction, then every signal net
# routed again along its guide. In run 16 the repair's 1,158 changed nets,
# routed with every other wire kept, met pins without an access point and
# did not converge, as the patch's nets had not in run 14, while the first
# stage's route of every net reached 0 violations.
source $::env(POST_DETAIL_ROUTE_TCL)
set ::teaberry_route_logs 6_0_readback_fix*.log
global_route -start_incremental
patch_port_buffers
set repaired [teaberry_route_repair]
global_route -end_incremental
set block [ord::get_db_block]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    error "readback_fix: net [$net getName] has no global route guide after the repair"
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "readback_fix: [llength $repaired] signal nets changed by the repair, $rerouted signal nets to route"
teaberry_detailed_route [fix_route_args]
set markers [lindex [teaberry_marker_nets $::env(REPORTS_DIR)/6_0_fix_route_drc.rpt 0] 0]
puts "readback_fix: $markers router markers after the second route"
if {$markers > 0} {
  error "readback_fix: $markers router markers left"
}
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
