# deliberate test bug: an M2 wire on a signal net runs through the process
# monitor keep-out, which check_floorplan must report
set database build/teaberry/results/asap7/teaberry/base/3_place.odb
if {[info exists ::env(TEABERRY_FAULT_IN)]} {
    set database $::env(TEABERRY_FAULT_IN)
}
set faulty $database
if {[info exists ::env(TEABERRY_FAULT_OUT)]} {
    set faulty $::env(TEABERRY_FAULT_OUT)
}
read_db $database

set block [ord::get_db_block]
set core [$block getCoreArea]
set net ""
foreach candidate [$block getNets] {
    if {[$candidate getSigType] eq "SIGNAL" && [llength [$candidate getITerms]] > 1} {
        set net $candidate
        break
    }
}

# east-west through the middle of the keep-out
set x0 [expr {[$core xMax] - [$core dx] / 5}]
set x1 [expr {[$core xMax] - [$core dx] / 20}]
set y [expr {[$core yMax] - [$core dy] / 10}]

# a routed net keeps its own wire and gains a path
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
} else {
    $encoder append $wire
}
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint $x0 $y
$encoder addPoint $x1 $y
$encoder end
puts "keepout_wire: M2 on [$net getName] from $x0 to $x1 at $y"

write_db $faulty
