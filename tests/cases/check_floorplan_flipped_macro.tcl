# A directory way turned with its pins away from its channel must fail the floorplan check.
read_db $::env(SDIR_CHECK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        puts "flipped [$inst getName]"
        break
    }
}
write_db $::env(SDIR_CASE_ODB)
