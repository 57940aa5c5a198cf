# Clears the detailed router's last markers. Every signal net that a marker
# of the router's report names loses its wire, gets new guides from an
# incremental global route, and is routed again with the rest held. Sourced
# after a detailed route, it takes that route's arguments from all_args.

# signal nets named by the markers of a detailed router report
proc teaberry_marker_nets {report} {
  set block [ord::get_db_block]
  set markers 0
  set nets [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line - srcs]} {
      foreach src [split [string trim $srcs] " "] {
        if {![regexp {^net:(.+)$} $src - name]} {
          continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "route_fix: marker names net $name, which the block does not have"
        }
        if {![$net isSpecial]} {
          dict set nets $name $net
        }
      }
    }
  }
  close $stream
  return [list $markers [dict values $nets]]
}

proc teaberry_route_fix {report route_args rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [teaberry_marker_nets $report] markers nets
    puts "route_fix: round $round, $markers markers on [llength $nets] signal nets"
    if {$markers == 0} {
      return
    }
    if {[llength $nets] == 0} {
      puts "route_fix: no signal net to route again"
      return
    }
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  lassign [teaberry_marker_nets $report] markers nets
  puts "route_fix: $markers markers after $rounds rounds"
}

if {[info exists ::all_args]} {
  set report [lindex $::all_args [expr {[lsearch -exact $::all_args -output_drc] + 1}]]
  teaberry_route_fix $report $::all_args 2
}
