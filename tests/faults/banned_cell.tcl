# deliberate test bug: one inverter of the layout goes back to the banned xp33
# drive, which check_banned must report

# the routed database unless FAULT_ODB names another
set database build/teaberry/results/asap7/teaberry/base/6_final.odb
if {[info exists ::env(FAULT_ODB)]} {
    set database $::env(FAULT_ODB)
}
read_db $database

set planted 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regsub {^INVxp67_} [[$inst getMaster] getName] {INVxp33_} banned_name]} {
        $inst swapMaster [[ord::get_db] findMaster $banned_name]
        set planted 1
        break
    }
}
if {!$planted} {
    error "banned_cell: no INVxp67 in $database to swap"
}

write_db $database
