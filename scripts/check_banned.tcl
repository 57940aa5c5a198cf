# openroad -no_init -exit -db build/teaberry/results/asap7/teaberry/base/6_final.odb scripts/check_banned.tcl

# The kit update bans every xp33 drive and the AOI333 and OAI333 families,
# in every threshold flavour.
set banned {xp33_ASAP7_75t_|^(AOI|OAI)333}

if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
    puts "check_banned: no database loaded, give one with openroad -db FAIL"
    exit 1
}
set block [ord::get_db_block]

set cells 0
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    if {[regexp $banned [$master getName]]} {
        dict incr counts [$master getName]
    }
}

if {$cells == 0} {
    puts "check_banned: no standard cells in [$block getName] FAIL"
    exit 1
}

set found 0
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "check_banned: %-28s %7d" $name $count]
    incr found $count
}
set passed [expr {$found == 0}]
puts [format "check_banned: %d banned of %d instances in %s %s" $found $cells [$block getName] \
    [expr {$passed ? "PASS" : "FAIL"}]]
exit [expr {!$passed}]
