# deliberate test bug: the first accumulator bank 1 is turned to MY, which
# check_floorplan must report
set database build/teaberry/results/asap7/teaberry/base/3_place.odb
read_db $database

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "R0"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        break
    }
}

write_db $database
