# bump grid of each rail, in um
set bump_pitch 50.0
set bump_pad 16.0

# Each SRAM draws the given power, or its Liberty power where that is higher
# unless exactly is set. PSM leaves the macros' Liberty power out at the slow
# corner (its total on runs 09 and 10 was the logic's power and the difference
# set here), so the whole figure is set. The SRAMs whose Liberty power is above
# the given power are returned.
proc set_sram_power {corner power {exactly 0}} {
  set block [ord::get_db_block]
  set above {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set liberty_power [lindex [sta::instance_power [get_cells [$inst getName]] [sta::find_scene $corner]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$exactly ? $power : max($power, $liberty_power)}]
    if {$liberty_power > $power} {
      lappend above [list [$inst getName] $liberty_power]
    }
  }
  return $above
}

# extent of the macros of one master, in um
proc macro_extent {master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set extent {1e9 1e9 -1e9 -1e9}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lassign $extent x0 y0 x1 y1
      set extent [list [expr {min($x0, [$box xMin] / double($dbu))}] [expr {min($y0, [$box yMin] / double($dbu))}] \
        [expr {max($x1, [$box xMax] / double($dbu))}] [expr {max($y1, [$box yMax] / double($dbu))}]]
    }
  }
  if {[lindex $extent 0] > [lindex $extent 2]} {
    error "ir: no instance of $master_name"
  }
  return $extent
}

# The rows are centred on the accumulator band, with a VDD row a quarter pitch
# below its middle and a VSS row a quarter pitch above. The columns are
# centred on the west SRAM column at the die edge, VDD a quarter pitch west of
# its middle and VSS a quarter pitch east.
proc bump_anchors {pitch} {
  lassign [macro_extent fakeregfile_128x64] - band_y0 - band_y1
  lassign [macro_extent fakeram_256x64] west_x0 - west_x1 -
  set band_middle [expr {($band_y0 + $band_y1) / 2}]
  set west_middle [expr {($west_x0 + $west_x1) / 2}]
  return [list \
    VDD [list [expr {$west_middle - $pitch / 4}] [expr {$band_middle - $pitch / 4}]] \
    VSS [list [expr {$west_middle + $pitch / 4}] [expr {$band_middle + $pitch / 4}]]]
}

# M9 straps of a net as {x0 y0 x1 y1} in um
proc m9_straps {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $straps
}

# Pads of the grid through (x0, y0) that reach into the die, each as
# {x y straps} with the M9 straps of the net under its footprint.
proc bump_pads {net_name x0 y0 pitch pad} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps [m9_straps $net_name]
  set die [$block getDieArea]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]

  set pads {}
  set first_x [expr {$x0 - $pitch * ceil($x0 / $pitch)}]
  set first_y [expr {$y0 - $pitch * ceil($y0 / $pitch)}]
  for {set x $first_x} {$x - $pad / 2 < $die_x1} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y - $pad / 2 < $die_y1} {set y [expr {$y + $pitch}]} {
      if {$x + $pad / 2 <= 0 || $y + $pad / 2 <= 0} {
        continue
      }
      set under {}
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x + $pad / 2 > $sx0 && $x - $pad / 2 < $sx1 && $y + $pad / 2 > $sy0 && $y - $pad / 2 < $sy1} {
          lappend under $strap
        }
      }
      lappend pads [list $x $y $under]
    }
  }
  return $pads
}

# Only pads that overlap an M9 strap of their own net are written. PSM ties
# a pad that misses every strap to the nearest node instead, which would add
# a feed that the chip does not have.
proc write_bumps {path net_name x0 y0 pitch pad voltage} {
  set stream [open $path w]
  set count 0
  foreach entry [bump_pads $net_name $x0 $y0 $pitch $pad] {
    lassign $entry x y under
    if {[llength $under] > 0} {
      puts $stream [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad $voltage]
      incr count
    }
  }
  close $stream
  return $count
}

# worst drop over every cell and macro supply pin, with its place
proc worst_drop {path voltage} {
  set stream [open $path]
  gets $stream
  set worst {-1.0 - 0 0}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst_name - - x y pin_voltage
    set drop [expr {abs($voltage - $pin_voltage)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $inst_name $x $y]
    }
  }
  close $stream
  if {[lindex $worst 0] < 0} {
    error "ir: $path holds no supply pin"
  }
  return $worst
}
