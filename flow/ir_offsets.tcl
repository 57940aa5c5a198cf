source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] ir_bumps.tcl]
# the placed database, or TEABERRY_IR_STAGE's (the ECO's 6_final)
set stage [expr {[info exists ::env(TEABERRY_IR_STAGE)] ? $::env(TEABERRY_IR_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

set corner slow

# logic power at 0.2 input activity
set_power_activity -input -activity 0.2
report_power -corner $corner

# SRAMs at 4 mW, as the requirement takes them, or with TEABERRY_IR_SRAM
# set to liberty at their Liberty power where that is higher
set sram_power 4e-3
set sram_model [expr {[info exists ::env(TEABERRY_IR_SRAM)] ? $::env(TEABERRY_IR_SRAM) : "fixed"}]
if {$sram_model ni {fixed liberty}} {
  error "ir: TEABERRY_IR_SRAM must be fixed or liberty, not $sram_model"
}
set liberty_above {}
foreach entry [set_sram_power $corner $sram_power [expr {$sram_model eq "fixed"}]] {
  lassign $entry inst_name liberty_power
  lappend liberty_above [format "%s %.2f mW" $inst_name [expr {1e3 * $liberty_power}]]
}

# The chip's bumps meet the 256 tiles at every alignment, so the whole grid
# is moved over one pitch in both directions from the anchors.
set step 10.0
set steps [expr {int(round($bump_pitch / $step))}]
set offsets {}
for {set j 0} {$j < $steps} {incr j} {
  for {set i 0} {$i < $steps} {incr i} {
    lappend offsets [list $i $j]
  }
}

# TEABERRY_IR_OFFSETS (dx,dy pairs in um, such as "0,0 40,10") limits the
# sweep to a few offsets while the script itself is being worked on.
if {[info exists ::env(TEABERRY_IR_OFFSETS)]} {
  set offsets {}
  foreach pair $::env(TEABERRY_IR_OFFSETS) {
    lassign [split $pair ,] dx dy
    if {![string is double -strict $dx] || ![string is double -strict $dy]} {
      error "ir: offset $pair is not dx,dy in um"
    }
    set i [expr {int(round($dx / $step))}]
    set j [expr {int(round($dy / $step))}]
    if {abs($i * $step - $dx) > 1e-6 || abs($j * $step - $dy) > 1e-6 || $i < 0 || $j < 0 || $i >= $steps || $j >= $steps} {
      error "ir: offset $pair is not a multiple of $step um within one pitch"
    }
    lappend offsets [list $i $j]
  }
  if {[llength $offsets] == 0} {
    error "ir: TEABERRY_IR_OFFSETS names no offset"
  }
}

set supply_voltage [lindex $::env(PWR_NETS_VOLTAGES) 1]
set anchors [bump_anchors $bump_pitch]
set rail_voltage [dict create VDD $supply_voltage VSS 0.0]
set work $::env(OBJECTS_DIR)/ir_offsets_$sram_model
file mkdir $work
set voltages $work/voltages.csv
set analyses 0
set solve_time 0
foreach net_name {VDD VSS} {
  set worst($net_name) {-1.0}
}

foreach offset $offsets {
  lassign $offset i j
  set dx [expr {$i * $step}]
  set dy [expr {$j * $step}]
  foreach {net_name anchor} $anchors {
    lassign $anchor x0 y0
    set voltage [dict get $rail_voltage $net_name]
    set sources $work/${net_name}_${i}_${j}.vsrc
    set pads [write_bumps $sources $net_name [expr {$x0 + $dx}] [expr {$y0 + $dy}] $bump_pitch $bump_pad $voltage]
    if {$pads == 0} {
      error "ir: no $net_name pad lands on an M9 strap at offset $dx, $dy um"
    }

    # A stale file from the previous offset must never be read as this one.
    file delete $voltages
    set start [clock milliseconds]
    analyze_power_grid -net $net_name -corner $corner -vsrc $sources -voltage_file $voltages
    set solve_time [expr {$solve_time + [clock milliseconds] - $start}]
    incr analyses
    if {![file exists $voltages]} {
      error "ir: analysis of $net_name at offset $dx, $dy um wrote no voltages"
    }

    lassign [worst_drop $voltages $voltage] drop inst_name x y
    set percent [expr {100 * $drop / $supply_voltage}]
    set result($net_name,$i,$j) [list $percent $pads $x $y]
    if {$drop > [lindex $worst($net_name) 0]} {
      set worst($net_name) [list $drop $percent $dx $dy $inst_name $x $y]
      file copy -force $voltages $::env(REPORTS_DIR)/ir_offsets_${sram_model}_$net_name.csv
    }
  }
}

# table of worst drop per offset
set lines {}
lappend lines [format "ir: supply of the flow's corner %s, logic at the slow corner, %.0f mW per SRAM" \
  $::env(CORNER) [expr {1e3 * $sram_power}]]
foreach entry $liberty_above {
  lappend lines [expr {$sram_model eq "liberty" ? "ir: at its Liberty power, $entry" : "ir: taken at 4 mW, Liberty power $entry"}]
}
lappend lines [format "ir: grid moved from the anchor in %.0f um steps, %d analyses, %.1f s each" \
  $step $analyses [expr {$solve_time / 1e3 / $analyses}]]
if {[llength $offsets] < $steps * $steps} {
  lappend lines "ir: only [llength $offsets] of [expr {$steps * $steps}] offsets analysed (TEABERRY_IR_OFFSETS)"
}
lappend lines [format "ir: %5s %5s  %6s %5s %17s  %6s %5s %17s" \
  dx dy "VDD %" pads "at (um)" "VSS %" pads "at (um)"]
foreach offset $offsets {
  lassign $offset i j
  set row [format "ir: %5.0f %5.0f" [expr {$i * $step}] [expr {$j * $step}]]
  foreach net_name {VDD VSS} {
    lassign $result($net_name,$i,$j) percent pads x y
    append row [format "  %6.2f %5d %17s" $percent $pads [format "(%.1f, %.1f)" $x $y]]
  }
  lappend lines $row
}
set limit 2.5
set over {}
foreach net_name {VDD VSS} {
  lassign $worst($net_name) drop percent dx dy inst_name x y
  lappend lines [format "ir: %s worst drop %.1f mV, %.2f%% of %.2f V, at offset %.0f, %.0f um, on %s at (%.1f, %.1f)" \
    $net_name [expr {1e3 * $drop}] $percent $supply_voltage $dx $dy $inst_name $x $y]
  if {$percent > $limit} {
    lappend over $net_name
  }
}
set report [open $::env(REPORTS_DIR)/ir_offsets_$sram_model.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $over] > 0} {
  error "ir: the drop exceeds $limit% on [join $over { and }] at some offset"
}
