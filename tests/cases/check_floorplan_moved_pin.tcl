# An accelerator pin moved past 84.6% of the north edge must fail the floorplan check.
read_db $::env(SDIR_CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm acc0_req_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {(0.9 * [$die dx]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name acc0_req_valid -layer [[$box getTechLayer] getName] \
    -location [list $x [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]] \
    -pin_size [list [expr {double([$box getDX]) / [$block getDbUnitsPerMicron]}] [expr {double([$box getDY]) / [$block getDbUnitsPerMicron]}]] \
    -force_to_die_boundary
write_db $::env(SDIR_CASE_ODB)
