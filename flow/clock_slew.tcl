# Clock nets over the slew limit, on the first timing ECO round's routed result
# The loads of a clock net that are over the limit, such as leaf copies placed at
# the far end of a tracker entry's band (404 ps at SS on A0 in run 41), and the
# loads near them get a buffer of their own beside them. The second timing round
# then repairs the paths whose clock the buffer moves. A database with no clock pin
# over the limit is written unchanged, and its route stage copies it.
set ::sdir_corners {slow fast}
source $::env(SDIR_ROOT)/flow/read_libraries.tcl
read_db $::env(SDIR_BUILD)/eco_route.odb
apply_flow_settings
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDIR_ROOT)/constraints/sdir_func.sdc

set reports $::env(SDIR_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set ::sdir_clock_slew_cell BUFx12_ASAP7_75t_SL
set ::sdir_clock_slew_reach 50.0

proc sdir_slew_report_pins {report} {
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    set names {}
    set section ""
    foreach line $lines {
        if {[regexp {^max (\w+)} $line -> section]} continue
        if {$section ne "slew"} continue
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

proc sdir_clock_slew_repair {report} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set nets {}
    set over {}
    foreach name [sdir_slew_report_pins $report] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "clock slew: pin $name of the slew report is not found"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm isOutputSignal]} continue
        dict set nets [$net getName] $net
        dict lappend over [$net getName] [[$iterm getInst] getLocation]
    }

    set index 0
    dict for {name net} $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock slew: net $name has no driver"
        }
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set near 0
            foreach location [dict get $over $name] {
                lassign $location over_x over_y
                if {(abs($x - $over_x) + abs($y - $over_y)) / double($units) <= $::sdir_clock_slew_reach} {
                    set near 1
                }
            }
            if {!$near} continue
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
        if {[llength $loads] == 0} {
            error "clock slew: no load of $name found near its loads over the limit"
        }
        set x [expr {double($sum_x) / [llength $loads] / $units}]
        set y [expr {double($sum_y) / [llength $loads] / $units}]
        incr index
        insert_buffer -buffer_cell $::sdir_clock_slew_cell -net [get_nets -of_objects [lindex $loads 0]] \
            -load_pins $loads -location [list $x $y] -buffer_name clock_slew_buf_$index \
            -net_name clock_slew_net_$index
        foreach load $loads {
            set iterm [sta::sta_to_db_pin $load]
            [$iterm getNet] setSigType CLOCK
        }
        puts [format "clock slew: %s, %d loads near the ones over the limit get a buffer at (%.1f, %.1f)" \
            $name [llength $loads] $x $y]
    }
    return $index
}

# extracted parasitics, from a session of their own since extraction drops the
# router's patches
set spef $::env(SDIR_BUILD)/clock_slew_before.spef
exec env SDIR_EXTRACT_DB=$::env(SDIR_BUILD)/eco_route.odb SDIR_EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -threads 8 -exit $::env(SDIR_ROOT)/flow/extract.tcl \
    >& $::env(SDIR_BUILD)/logs/clock_slew_before.log
foreach corner $::sdir_corners {
    read_spef -corner $corner $spef
}
read_sdc $::env(SDIR_ROOT)/constraints/sdir_func.sdc
set report $reports/clock_slew_before.rpt
report_check_types -max_slew -violators > $report

set clock_pins 0
foreach name [sdir_slew_report_pins $report] {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr clock_pins
    }
}
set unchanged_marker $::env(SDIR_BUILD)/clock_slew.unchanged
file delete -force $unchanged_marker
if {$clock_pins == 0} {
    puts "clock slew: no clock pin over the limit, no edits"
    write_db $::env(SDIR_BUILD)/clock_slew.odb
    set stream [open $unchanged_marker w]
    puts $stream "no clock pin over the slew limit"
    close $stream
    exit
}

# buffers, timed on the extracted wires and the new nets' global routes
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::sdir_corners {
    read_spef -corner $corner $spef
}
read_sdc $::env(SDIR_ROOT)/constraints/sdir_func.sdc
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
# the detailed placer crashed on its first legalization in a session unless it had
# run once before (useful_skew.tcl), so it runs first with every cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
set added [sdir_clock_slew_repair $report]
detailed_placement -max_displacement {30 30}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the new buffers' nets are routed again
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "clock slew: $added buffers, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_clock_slew.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -violators > $reports/clock_slew_after.rpt
puts "clock slew: [llength [sdir_slew_report_pins $reports/clock_slew_after.rpt]] pins over the slew limit on global routes"
write_db $::env(SDIR_BUILD)/clock_slew.odb
