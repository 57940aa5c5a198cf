# The nets behind transition: every data net with a sink over a watch level,
# and every clock net that drives register clock pins, with its driver,
# fanout, the half-perimeter of its pins and its worst sink transition, on
# sign-off's extraction at one corner.
#
# openroad -exit scripts/slew_nets.tcl, with
#   SLEW_ODB    the routed database
#   SLEW_LIBS   the Liberty files of the corner, as sign-off reads them
#   SLEW_SDC    sign-off's effective constraints of the mode and corner
#   SLEW_SPEF   sign-off's extraction
#   SLEW_WATCH  data transition, ns, above which a net is listed
#   SLEW_OUT    the table (tab-separated): kind, net, driver cell, driver
#               location, fanout, half-perimeter um, worst sink transition ns
foreach name {SLEW_ODB SLEW_LIBS SLEW_SDC SLEW_SPEF SLEW_WATCH SLEW_OUT} {
  if {![info exists ::env($name)]} {
    error "slew_nets: $name is not set"
  }
}
source [file join [file dirname [info script]] routed_view.tcl]
load_routed_view $::env(SLEW_ODB) $::env(SLEW_LIBS) $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc net_row {kind net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
  set worst 0
  set xs {}
  set ys {}
  foreach pin [concat $driver $sinks] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  if {[llength $driver] == 1} {
    set inst [sta::sta_to_db_inst [$driver instance]]
    set cell [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set at [format "%.1f,%.1f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  } else {
    set cell port
    set at -
  }
  return [list $kind [get_full_name $net] $cell $at [llength $sinks] [format %.1f $hpwl] [format %.4f $worst]]
}

set rows {}
set clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
  foreach net [get_nets -quiet -of_objects $pin] {
    dict set clock_nets [get_full_name $net] $net
  }
}
dict for {name net} $clock_nets {
  lappend rows [net_row clock $net]
}
foreach net [get_nets *] {
  if {[dict exists $clock_nets [get_full_name $net]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin slew_max] > $::env(SLEW_WATCH)} {
      lappend rows [net_row data $net]
      break
    }
  }
}
set out [open $::env(SLEW_OUT) w]
puts $out [join {kind net driver at fanout hpwl_um worst_slew_ns} \t]
foreach row [lsort -real -decreasing -index 6 $rows] {
  puts $out [join $row \t]
}
close $out
puts "slew_nets: [dict size $clock_nets] clock nets and [expr {[llength $rows] - [dict size $clock_nets]}] data nets written to $::env(SLEW_OUT)"
