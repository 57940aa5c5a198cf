# Clears the detailed router's last markers, after a repair on the routed
# database's extraction. The signal nets that a marker
# names, and those of every cell within a margin of it, lose their wires, get
# new guides from an incremental global route, and are routed again with the
# rest held. Rerouting only the named nets tends to rebuild the same marker,
# so each round widens the margin. Sourced after a detailed route, it takes
# that route's arguments from all_args.

# signal nets around the markers of a detailed router report
proc teaberry_marker_nets {report margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set markers 0
  set boxes {}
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
        dict set nets [$net getName] $net
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line \
                 - x0 y0 x1 y1]} {
      lappend boxes [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
                          [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    }
  }
  close $stream
  if {[llength $boxes] != $markers} {
    error "route_fix: $markers markers but [llength $boxes] boxes in $report"
  }

  set nets [dict merge $nets [teaberry_nets_in $boxes]]
  set signal_nets {}
  dict for {name net} $nets {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend signal_nets $net
    }
  }
  return [list $markers $signal_nets]
}

# signal nets of the cells that overlap any of the boxes (dbu)
proc teaberry_nets_in {boxes} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

# An M1 marker on the edge between two abutting cells comes from their pin
# shapes, which no routing clears: the right cell moves one site east, or the
# left one west, where the row has room.
proc teaberry_shift_abutting {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set moved {}
  foreach {- x0 y0 x1 y1 layer} [regexp -all -inline \
      {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
    if {$layer ne "M1"} {
      continue
    }
    set x0 [expr {round($x0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    set left NULL
    set right NULL
    set row_insts {}
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[$bbox yMin] > $y || [$bbox yMax] < $y} {
        continue
      }
      lappend row_insts $inst
      if {[$bbox xMax] >= $x0 - $site && [$bbox xMax] <= $x1 + $site} {
        set left $inst
      }
      if {[$bbox xMin] >= $x0 - $site && [$bbox xMin] <= $x1 + $site} {
        set right $inst
      }
    }
    # A pair gives several markers on one edge, and is moved once.
    if {$left eq "NULL" || $right eq "NULL" || $left eq $right || $left in $moved || $right in $moved} {
      continue
    }
    foreach {inst step} [list $right $site $left [expr {-$site}]] {
      if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set bbox [$inst getBBox]
      set core [$block getCoreArea]
      set free [expr {[$bbox xMin] + $step >= [$core xMin] && [$bbox xMax] + $step <= [$core xMax]}]
      foreach other $row_insts {
        set obox [$other getBBox]
        if {$other ne $inst && [$obox xMin] < [$bbox xMax] + $step && [$obox xMax] > [$bbox xMin] + $step} {
          set free 0
        }
      }
      if {$free} {
        lassign [$inst getLocation] x y_location
        $inst setLocation [expr {$x + $step}] $y_location
        puts "route_fix: [$inst getName] moved [expr {$step / double($dbu)}] um"
        lappend moved $inst
        break
      }
    }
  }
  return $moved
}

# pins that the router's log names as having no access point (DRT-1231);
# the route stage's logs unless a stage names its own (the ECO's)
proc teaberry_pins_without_access {} {
  set pattern [expr {[info exists ::teaberry_route_logs] ? $::teaberry_route_logs : "5_2_route*.log"}]
  set logs {}
  foreach log [glob -nocomplain [file join $::env(LOG_DIR) $pattern]] {
    if {![string match *extract* $log]} {
      lappend logs $log
    }
  }
  set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $logs]
  if {[llength $logs] == 0} {
    return {}
  }
  set stream [open [lindex $logs end]]
  set text [read $stream]
  close $stream
  set pins {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# detailed_route, run again after DRT-1231, a pin without an access point on
# a net that was not routed again: the nets of the pin's cell and of the
# cells within 1 um of it lose their wires first
proc teaberry_detailed_route {route_args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message options]} {
      return
    }
    set pins [teaberry_pins_without_access]
    if {$attempt == 4 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
      return -options $options $message
    }
    set boxes {}
    foreach pin $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "route_fix: DRT-1231 names $pin, whose cell the block does not have"
      }
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
                          [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
    }
    set nets [teaberry_nets_in $boxes]
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route_fix: DRT-1231 on [join $pins {, }]; [dict size $nets] nets routed again, attempt [expr {$attempt + 1}]"
  }
}

# Round 1 first repairs transition and hold on the routed database's own
# extraction (flow/route_repair.tcl). Each round then moves abutting cells
# under M1 markers, and routes again the nets that the repair or the moves
# changed, with those around the markers. A round with nothing to route again
# ends the stage.
proc teaberry_route_fix {report route_args rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    global_route -start_incremental
    set nets [dict create]
    if {$round == 1} {
      foreach net [teaberry_route_repair] {
        dict set nets [$net getName] $net
      }
    }
    set moved [teaberry_shift_abutting $report]
    if {$moved > 0} {
      check_placement -verbose
    }
    foreach inst $moved {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    lassign [teaberry_marker_nets $report $round] markers marker_nets
    foreach net $marker_nets {
      dict set nets [$net getName] $net
    }
    puts "route_fix: round $round, $markers markers, [llength $marker_nets] signal nets within $round um of them,\
      [llength $moved] cells moved, [dict size $nets] signal nets to route again"
    if {[dict size $nets] == 0} {
      global_route -end_incremental
      return
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    teaberry_detailed_route $route_args
  }
  lassign [teaberry_marker_nets $report 0] markers nets
  puts "route_fix: $markers markers after $rounds rounds"
}

source [file join [file dirname [info script]] route_repair.tcl]

if {[info exists ::all_args]} {
  set report [lindex $::all_args [expr {[lsearch -exact $::all_args -output_drc] + 1}]]
  teaberry_route_fix $report $::all_args 2
}
