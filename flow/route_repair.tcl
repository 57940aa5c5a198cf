# Repair of the routed database on its own extraction, ahead of the route
# fix's rerouting (flow/route_fix.tcl sources this file).
#
# The flow's repairs before detailed routing see estimated parasitics. Against
# the extraction that sign-off also makes, the global-route estimate of run 08
# was 7 to 12 ps optimistic on the fast corner's worst hold endpoints, and the
# placement estimate left 60 pins over the transition limit (runs/09). Here the
# routed nets are extracted with the flow's rules, each corner reads the
# extraction (read on one corner only, the other corner keeps estimates), and
# transition and hold are repaired. The nets of every cell that the repair adds,
# removes, resizes or moves are returned, to be routed again.
#
# TEABERRY_ROUTE_SLEW_MARGIN  percent, for repair_design
# TEABERRY_ROUTE_SETUP_MARGIN ps, for repair_timing -setup
# TEABERRY_ROUTE_HOLD_MARGIN  ps, for repair_timing -hold

set ::teaberry_flow_dir [file dirname [file normalize [info script]]]

# cell name -> location, master and the nets of its pins
proc teaberry_cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] $nets]
  }
  return $states
}

proc teaberry_route_timing {label} {
  puts "route_repair: $label"
  foreach corner $::env(CORNERS) {
    puts "route_repair: $label, $corner corner"
    report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 2
  }
  report_check_types -max_slew -max_capacitance -violators
}

# Hold endpoints that repair_timing leaves (RSZ-0064), such as a scan chain's
# first flip-flop behind its scan_in port, get delay cells straight at the
# pin, one at a time, until they meet the margin.
proc teaberry_mend_hold {margin rounds} {
  set block [ord::get_db_block]
  set mended 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set pin [$path pin]
      if {![$pin is_top_level_port]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(TEABERRY_HOLD_CELL) -load_pins [list [get_full_name $pin]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "hold_mend_$mended" -net_name "hold_mend_net_$mended"
      incr mended
    }
  }
  puts "route_repair: $mended delay cells inserted at hold endpoints that repair_timing left"
}

proc teaberry_route_repair {} {
  foreach name {RCX_RULES CORNERS DONT_USE_CELLS OPENROAD_EXE LOG_DIR TEABERRY_ROUTE_SLEW_MARGIN TEABERRY_ROUTE_SETUP_MARGIN
                TEABERRY_ROUTE_HOLD_MARGIN TEABERRY_HOLD_CELL} {
    if {![info exists ::env($name)]} {
      error "route_repair: $name is not set"
    }
  }
  set block [ord::get_db_block]

  # The extraction of the final report and of sign-off runs in a session of
  # its own, because extract_parasitics rewrites the routed wires, and the
  # detailed router then found 4,457 nets broken. It is read on each corner,
  # and nets that the repair changes are estimated from their placement.
  set ::env(ROUTE_EXTRACT_ODB) [file join $::env(RESULTS_DIR) 5_2_route_repair.odb]
  set ::env(ROUTE_EXTRACT_SPEF) [file join $::env(RESULTS_DIR) 5_2_route_repair.spef]
  write_db $::env(ROUTE_EXTRACT_ODB)
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash [file join $::teaberry_flow_dir route_extract.tcl] \
    >& [file join $::env(LOG_DIR) 5_2_route_extract.log]
  set spef $::env(ROUTE_EXTRACT_SPEF)
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  teaberry_route_timing "before repair"

  set before [teaberry_cell_states]
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin $::env(TEABERRY_ROUTE_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(TEABERRY_ROUTE_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(TEABERRY_ROUTE_HOLD_MARGIN) -verbose
  teaberry_mend_hold $::env(TEABERRY_ROUTE_HOLD_MARGIN) 4
  # Only new and resized cells move. Cells moved under the routed wires of
  # their neighbours left pins without an access point for the router.
  set locked {}
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq [lindex $state 2]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  teaberry_route_timing "after repair, changed nets estimated"

  set nets [dict create]
  set added 0
  set changed 0
  dict for {name state} [teaberry_cell_states] {
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
      dict unset before $name
      if {$old eq $state} {
        continue
      }
      incr changed
      set names [concat [lindex $old 3] [lindex $state 3]]
    } else {
      incr added
      set names [lindex $state 3]
    }
    foreach net_name $names {
      if {$net_name ne ""} {
        dict set nets $net_name 1
      }
    }
  }
  set removed [dict size $before]
  dict for {name state} $before {
    foreach net_name [lindex $state 3] {
      if {$net_name ne ""} {
        dict set nets $net_name 1
      }
    }
  }
  set signal_nets {}
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend signal_nets $net
    }
  }
  puts "route_repair: $added cells added, $removed removed, $changed resized or moved;\
    [llength $signal_nets] signal nets to route again"
  return $signal_nets
}
