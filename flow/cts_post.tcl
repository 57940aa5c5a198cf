# SRAM clock pins onto the register tree

# the leaf buffers of the tree built on a clock net: buffers whose output
# drives something other than a buffer
proc tree_leaf_buffers {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net eq "NULL"} {
        continue
      }
      set has_sink 0
      foreach load [$output_net getITerms] {
        if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
          set has_sink 1
        }
      }
      if {$has_sink} {
        lappend leaves $inst
      }
      lappend nets $output_net
    }
  }
  return $leaves
}

# Each SRAM gets a leaf buffer of its own, of the tree's buffer type, driven
# from the net that drives the leaf buffer nearest its clock pins, so that it
# sits at the same depth as the registers. A clock pin of an SRAM loads 25 fF,
# as much as some fifty register clock pins: hung on a register leaf, as in
# run 08, the two pins of an accumulator SRAM slowed that leaf to 64 ps of
# transition at TT. Where the tree has no buffer, the pins go back to their
# own net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
if {$leaf_master eq "NULL"} {
  error "cts_post: no master $::env(CTS_BUF_LIST) for the SRAM leaf buffers"
}
set pins_of [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_net
  dict lappend pins_of [[$iterm getInst] getName] $entry
}
set sram_leaf 0
dict for {sram entries} $pins_of {
  set root_net [lindex $entries 0 1]
  set x_sum 0
  set y_sum 0
  foreach entry $entries {
    lassign [[lindex $entry 0] getAvgXY] found pin_x pin_y
    set x_sum [expr {$x_sum + $pin_x}]
    set y_sum [expr {$y_sum + $pin_y}]
  }
  set pin_x [expr {$x_sum / [llength $entries]}]
  set pin_y [expr {$y_sum / [llength $entries]}]
  set nearest NULL
  set nearest_distance inf
  foreach leaf [tree_leaf_buffers $root_net] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    foreach entry $entries {
      lassign $entry iterm net
      $iterm connect $net
    }
    puts "$sram: clock pins on [$root_net getName], which has no tree"
    continue
  }
  set parent_net [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$sram_leaf"]
  set leaf_net [odb::dbNet_create $block "clknet_sram_$sram_leaf"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $leaf_net
  foreach entry $entries {
    [lindex $entry 0] connect $leaf_net
  }
  # west of the pins, which lie on the SRAM's west edge; the detailed
  # placement below legalizes it
  $buffer setLocation [expr {int($pin_x) - [$leaf_master getWidth] - $dbu}] \
    [expr {int($pin_y) - [$leaf_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on clkbuf_sram_%d, from %s, %.1f um from the nearest leaf buffer %s" $sram \
    [llength $entries] $sram_leaf [$parent_net getName] [expr {$nearest_distance / double($dbu)}] [$nearest getName]]
  incr sram_leaf
}

# Port budgets count from the mean arrival, which exists only now. The flow
# has unset SDC_FILE by this stage, so the file comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(TEABERRY_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
