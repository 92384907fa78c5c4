read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# cells that a reference database lacks are marked as new, for an ECO
set reference {}
if {[info exists ::env(LAYOUT_REFERENCE)]} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $::env(LAYOUT_REFERENCE)
    foreach inst [[[$database getChip] getBlock] getInsts] {
        dict set reference [$inst getName] 1
    }
    odb::dbDatabase_destroy $database
}
set out [open $::env(LAYOUT_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isEndCap] || [string match "TAPCELL*" [$master getName]]} {
        set kind tap
    } elseif {[dict size $reference] && ![dict exists $reference [$inst getName]]} {
        set kind new
    } else {
        set kind cell
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$term getName]"
    }
}
close $out
