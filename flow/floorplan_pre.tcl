set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Every DFFHQN is counted with its scan twin. The synchronizer flops, which
  # keep their plain cells, are a few dozen and overstate the area by < 0.1%.
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Outline. The die was sized at RTL freeze as the 1.5:1 rectangle whose core,
# a margin m in from each edge, held the synthesized area at 53%, with heights
# on 2.16 um steps (8 rows, 45 M4 tracks) and widths on 0.432 um steps (8
# sites, 12 M3 tracks, 9 M5 tracks). It is frozen there: the bump map and the
# locked die area follow it, and the kit update's larger cells raise the
# utilization instead.
lassign $::env(TEABERRY_OUTLINE) die_width die_height
set margin 2.16
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $macro_area]
puts [format "floorplan: die %.3f x %.3f um (%.4f), core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
