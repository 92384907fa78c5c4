# Worst setup paths at the slow corner on extracted parasitics, and the same paths on
# the global routes, with the wires of their nets in both views. Run once with each
# view, extracted first, then read the output with scripts/route_correlation.py.
#
#   SDIR_BUILD              flow folder with detail_route.odb, global_route.odb,
#                           cts_repair.odb and eco_before.spef
#   SDIR_CORRELATION_VIEW   extracted or global
#   SDIR_CORRELATION_DIR    output folder
#   SDIR_CORRELATION_PATHS  number of endpoints (20 if unset)
set started [clock seconds]
set ::sdir_corners {slow}
source $::env(SDIR_ROOT)/flow/read_libraries.tcl

set view $::env(SDIR_CORRELATION_VIEW)
if {$view ni {extracted global}} {
    error "SDIR_CORRELATION_VIEW must be extracted or global, not $view"
}
set build $::env(SDIR_BUILD)
set output $::env(SDIR_CORRELATION_DIR)/$view
file mkdir $output
set path_count 20
if {[info exists ::env(SDIR_CORRELATION_PATHS)]} {
    set path_count $::env(SDIR_CORRELATION_PATHS)
}

# one line a list, its words separated by spaces and never quoted
proc write_lines {file lines} {
    set stream [open $file w]
    foreach line $lines {
        puts $stream [join $line " "]
    }
    close $stream
}

# routing layer lengths (dbu) and via counts, as the pair list "layer value ..."
proc layer_list {values} {
    set words {}
    foreach layer [[ord::get_db_tech] getLayers] value $values {
        if {$value ne "" && $value != 0} {
            lappend words [$layer getName] $value
        }
    }
    return $words
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

# nets named in the path reports, clock paths included
proc path_nets {files} {
    set names {}
    foreach file $files {
        set stream [open $file]
        set text [read $stream]
        close $stream
        foreach {match name} [regexp -all -inline {"net": "([^"]+)"} $text] {
            dict set names $name 1
        }
    }
    set nets {}
    foreach name [dict keys $names] {
        set net [sta::find_net $name]
        if {$net eq "NULL"} {
            error "net $name of the path reports is not in the design"
        }
        dict set nets $name [sta::sta_to_db_net $net]
    }
    return $nets
}

proc pin_boxes {nets} {
    set lines {}
    dict for {name net} $nets {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend lines [list $name [$iterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend lines [list $name [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $lines
}

read_db $build/[dict get {extracted detail_route.odb global global_route.odb} $view]
set block [ord::get_db_block]
if {$view eq "global" && ![grt::have_routes]} {
    error "global_route.odb holds no global routes"
}
apply_flow_settings
set ::clock_tree_built 1
if {$view eq "extracted"} {
    read_spef $build/eco_before.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing -spef_file $output/estimate.spef
}
# port budgets against the register at the mean on these parasitics
read_sdc $::env(SDIR_ROOT)/constraints/sdir_func.sdc

set summary [list "view $view"]
lappend summary "worst_slack [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
lappend summary "tns [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"

# worst endpoints on the extracted parasitics
if {$view eq "extracted"} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
            -endpoint_path_count 1 -sort_by_slack] {
        lappend endpoints [list [get_full_name [$path_end pin]] [$path_end slack]]
    }
    set endpoints [lrange [lsort -real -index 1 $endpoints] 0 [expr {$path_count - 1}]]
    set index 0
    foreach endpoint $endpoints {
        set pin [get_pins [lindex $endpoint 0]]
        report_checks -path_delay max -to $pin -format json > $output/path_$index.json
        report_checks -path_delay max -to $pin -fields {slew cap fanout} -digits 3 > $output/path_$index.rpt
        report_checks -path_delay max -to $pin -format full_clock_expanded \
            -fields {slew cap fanout input_pin} -digits 3 > $output/path_${index}_clock.rpt
        incr index
    }
    write_lines $output/endpoints.txt [lmap endpoint $endpoints {lindex $endpoint 0}]
}

# the same paths on the global routes
# Every pin and transition of the extracted path is named, so that the stages line up.
# Where no such path is found, the worst path between the same start and end is taken.
if {$view eq "global"} {
    set extracted $::env(SDIR_CORRELATION_DIR)/extracted
    set stream [open $extracted/endpoints.txt]
    set endpoints [split [string trim [read $stream]] \n]
    close $stream
    set index 0
    foreach endpoint $endpoints {
        set stream [open $extracted/path_$index.rpt]
        set stages {}
        foreach line [split [read $stream] \n] {
            if {[string match "*data arrival time*" $line]} break
            if {[regexp {\s([\^v])\s(\S+)\s\((\S+)\)\s*$} $line -> edge name cell]} {
                lappend stages [list [dict get {^ rise v fall} $edge] $name $cell]
            }
        }
        close $stream
        if {[llength $stages] < 2} {
            error "path_$index.rpt has no data path"
        }
        set objects {}
        foreach stage $stages {
            lassign $stage edge name cell
            set object [expr {$cell eq "in" ? [get_ports $name] : [get_pins $name]}]
            if {[llength $object] != 1} {
                error "pin $name of path_$index.rpt is not in the design"
            }
            lappend objects [list $edge $object]
        }
        lassign [lindex $objects 0] edge start
        set arguments [list -${edge}_from $start]
        foreach item [lrange $objects 1 end-1] {
            lassign $item edge object
            lappend arguments -${edge}_through $object
        }
        lassign [lindex $objects end] edge end
        lappend arguments -${edge}_to $end
        set found [find_timing_paths -path_delay max {*}$arguments]
        if {[llength $found] == 0} {
            set arguments [list -from $start -to $end]
            lappend summary "path_$index from_to"
        } else {
            lappend summary "path_$index same"
        }
        report_checks -path_delay max {*}$arguments -format json > $output/path_$index.json
        report_checks -path_delay max {*}$arguments -format full_clock_expanded \
            -fields {slew cap fanout input_pin} -digits 3 > $output/path_${index}_clock.rpt
        report_checks -path_delay max -to $end -format json > $output/path_${index}_worst.json
        incr index
    }
}

# wires of every signal net
# Global routes are counted as the estimate counts them (gcell centres and pin stubs),
# and routed wires along their centre lines. Cut layers give via counts.
set lines {}
foreach net [signal_nets] {
    if {$view eq "extracted"} {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set values [drt::route_layer_lengths $wire]
    } else {
        set values [grt::route_layer_lengths $net]
    }
    lappend lines [concat [list [$net getName]] [layer_list $values]]
}
write_lines $output/layer_lengths.txt $lines

# geometry of the nets on the paths
set nets [path_nets [glob $output/path_*.json]]
write_lines $output/pins.txt [pin_boxes $nets]
set lines {}
if {$view eq "extracted"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            set point [$path cget -point]
            set x [$point getX]
            set y [$point getY]
            set below [[$path cget -layer] getName]
            while {[$iterator getNextShape $shape]} {
                set point [$shape cget -point]
                set layer [[$shape cget -layer] getName]
                if {[[$shape cget -shape] isVia]} {
                    lappend lines [list $name via $below $layer [$point getX] [$point getY]]
                } else {
                    lappend lines [list $name wire $layer $x $y [$point getX] [$point getY]]
                }
                set x [$point getX]
                set y [$point getY]
                set below $layer
            }
        }
    }
    write_lines $output/segments.txt $lines
} else {
    dict for {name net} $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend lines [list $name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    write_lines $output/guides.txt $lines

    # cells added, moved or resized since the clock tree repair
    set placed [odb::dbDatabase_create]
    odb::read_db $placed $build/cts_repair.odb
    set placed_block [[$placed getChip] getBlock]
    set lines {}
    foreach inst [$block getInsts] {
        set before [$placed_block findInst [$inst getName]]
        if {$before eq "NULL"} {
            lappend lines [list [$inst getName] added {*}[$inst getLocation] [[$inst getMaster] getName]]
            continue
        }
        set moved [expr {[$inst getLocation] ne [$before getLocation]}]
        set resized [expr {[[$inst getMaster] getName] ne [[$before getMaster] getName]}]
        if {$moved || $resized} {
            lappend lines [list [$inst getName] [expr {$moved ? "moved" : "resized"}] \
                {*}[$before getLocation] {*}[$inst getLocation] \
                [[$before getMaster] getName] [[$inst getMaster] getName]]
        }
    }
    foreach inst [$placed_block getInsts] {
        if {[$block findInst [$inst getName]] eq "NULL"} {
            lappend lines [list [$inst getName] removed {*}[$inst getLocation] [[$inst getMaster] getName]]
        }
    }
    write_lines $output/instances.txt $lines
}

lappend summary "seconds [expr {[clock seconds] - $started}]"
write_lines $output/summary.txt $summary
