# Correlation of the flow's parasitics with sign-off's extraction, at one
# mode and corner.
#
# openroad -exit scripts/correlate.tcl, with
#   CORR_ODB    the global-routed database (5_1_grt.odb); routing adds no
#               signal cell, so its netlist is the routed one's
#   CORR_LIBS   the Liberty files of the corner, as sign-off reads them
#   CORR_SDC    sign-off's effective constraints of the mode and corner
#   CORR_SIGNOFF_SPEF  sign-off's extraction of the routed database
#   CORR_FLOW_SPEF     the flow's own extraction (6_final.spef)
#   CORR_COUNT  endpoints per check
#   CORR_OUT    the table (tab-separated)
#   CORR_SLEW_NETS  (optional) nets whose worst sink transition is given
#               under each source too, as rows of the check "slew"
# The endpoints are the worst setup and hold endpoints under sign-off's
# extraction. Each gets its slack under sign-off's extraction, the flow's
# global-route estimate (what the repair after global routing saw) and the
# flow's extraction. Sign-off's extraction is read a second time at the end,
# and a slack that then differs from the first reading stops the script, so
# that a source that did not replace the one before cannot pass unseen.
foreach name {CORR_ODB CORR_LIBS CORR_SDC CORR_SIGNOFF_SPEF CORR_FLOW_SPEF CORR_COUNT CORR_OUT} {
  if {![info exists ::env($name)]} {
    error "correlate: $name is not set"
  }
}
source [file join [file dirname [info script]] routed_view.tcl]
load_routed_view $::env(CORR_ODB) $::env(CORR_LIBS) $::env(CORR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow layer_rc.tcl]

proc read_source {source} {
  switch $source {
    signoff - signoff_again { read_spef $::env(CORR_SIGNOFF_SPEF) }
    flow_rcx { read_spef $::env(CORR_FLOW_SPEF) }
    flow_grt {
      if {![grt::have_routes]} {
        error "correlate: $::env(CORR_ODB) holds no global route"
      }
      estimate_parasitics -global_routing
    }
  }
}

set slew_nets [expr {[info exists ::env(CORR_SLEW_NETS)] ? $::env(CORR_SLEW_NETS) : {}}]
set endpoints {}
set slack [dict create]
set worst [dict create]
foreach source {signoff flow_grt flow_rcx signoff_again} {
  read_source $source
  if {$source eq "signoff"} {
    foreach check {max min} {
      foreach path [find_timing_paths -path_delay $check -group_path_count $::env(CORR_COUNT) \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend endpoints [list $check [$path pin]]
      }
    }
  }
  foreach check {max min} {
    dict set worst $source $check [format %.4f [sta::format_time [sta::worst_slack_cmd $check] 6]]
  }
  foreach entry $endpoints {
    lassign $entry check pin
    dict set slack $source $check [get_full_name $pin] [format %.4f [get_property $pin slack_$check]]
  }
  foreach name $slew_nets {
    set net [get_nets $name]
    if {$net eq ""} {
      error "correlate: no net $name"
    }
    set net_slew 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set net_slew [expr {max($net_slew, [get_property $pin slew_max])}]
    }
    dict set slack $source slew $name [format %.4f $net_slew]
  }
}

dict for {check by_pin} [dict get $slack signoff] {
  dict for {name value} $by_pin {
    if {$value ne [dict get $slack signoff_again $check $name]} {
      error "correlate: $name $check slack $value, then [dict get $slack signoff_again $check $name] on a second reading"
    }
  }
}

set out [open $::env(CORR_OUT) w]
puts $out [join {check endpoint flow_grt flow_rcx signoff} \t]
foreach check {max min} {
  puts $out [join [list $check worst [dict get $worst flow_grt $check] [dict get $worst flow_rcx $check] \
    [dict get $worst signoff $check]] \t]
}
foreach entry $endpoints {
  lassign $entry check pin
  set name [get_full_name $pin]
  puts $out [join [list $check $name [dict get $slack flow_grt $check $name] [dict get $slack flow_rcx $check $name] \
    [dict get $slack signoff $check $name]] \t]
}
foreach name $slew_nets {
  puts $out [join [list slew $name [dict get $slack flow_grt slew $name] [dict get $slack flow_rcx slew $name] \
    [dict get $slack signoff slew $name]] \t]
}
close $out
puts "correlate: [llength $endpoints] endpoints written to $::env(CORR_OUT)"
