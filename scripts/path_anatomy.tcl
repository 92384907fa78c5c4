set ::sdir_corners {slow}
source $::env(SDIR_ROOT)/flow/read_libraries.tcl
read_db $::env(SDIR_PATH_DB)
apply_flow_settings
set ::clock_tree_built 1
read_spef $::env(SDIR_PATH_SPEF)
read_sdc $::env(SDIR_ROOT)/constraints/sdir_func.sdc

set count 20
if {[info exists ::env(SDIR_PATH_COUNT)]} {
    set count $::env(SDIR_PATH_COUNT)
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "path_anatomy: net [$net getName] has no routing"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {$length + [distance $last $point]}]
            }
            set last $point
        }
    }
    return [expr {$length / double($::unit)}]
}

proc fanout {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

# unit is the instance's hierarchy, or the port's bus name
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return [regsub {\[\d+\]$} $name {}]
    }
    set instance [get_full_name [$pin instance]]
    set dot [string last . $instance]
    return [expr {$dot < 0 ? "top" : [string range $instance 0 [expr {$dot - 1}]]}]
}

proc register_of {pin} {
    if {[$pin is_top_level_port]} {
        return [regsub {\[\d+\]$} [get_full_name $pin] {}]
    }
    set leaf [lindex [split [get_full_name [$pin instance]] .] end]
    return [regsub {\[\d+\]$} [regsub {\$.*} $leaf {}] {}]
}

proc figure {value} {
    return [expr {$value eq "NaN" ? "-" : [format %.1f $value]}]
}

proc median {values} {
    set values [lsort -real [lsearch -all -inline -not $values NaN]]
    set size [llength $values]
    if {$size == 0} {
        return NaN
    }
    set middle [expr {$size / 2}]
    if {$size % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

set ends [lrange [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] 0 [expr {$count - 1}]]
if {[llength $ends] == 0} {
    error "path_anatomy: no setup paths found"
}

# taken out of the path ends first, because an arrival query below starts a new
# search that frees them
set paths {}
foreach end $ends {
    set points [lmap point [get_property $end points] {list [get_property $point pin] [get_property $point arrival]}]
    # the full path runs from the endpoint back to the clock source, so the launch
    # clock pin follows the startpoint
    set full [[$end path] pins]
    set clock_pin [lindex $full [expr {[lsearch -exact $full [lindex $points 0 0]] + 1}]]
    lappend paths [list [expr {[$end slack] * 1e12}] [expr {[$end target_clk_delay] * 1e12}] $clock_pin $points]
}

puts [format "%-4s %8s %6s %4s %4s %7s %7s %7s %7s %7s %7s %7s %6s %7s  %s" \
    path slack levels buf inv cell net launch capture dist walk maxnet fanout length "worst net, startpoint -> endpoint"]
puts [format "%-4s %8s %6s %4s %4s %7s %7s %7s %7s %7s %7s %7s %6s %7s" {} ps {} {} {} ps ps ps ps um um ps {} um]
set index 0
set classes {}
foreach path $paths {
    incr index
    lassign $path slack capture_latency clock_pin points
    lassign [lindex $points 0] start_pin first_arrival
    set end_pin [lindex $points end 0]
    if {[$start_pin is_top_level_port]} {
        set launch_latency NaN
        set cell_delay 0.0
    } else {
        if {![get_property $clock_pin is_register_clock]} {
            error "path_anatomy: no launch clock pin before [get_full_name $start_pin]"
        }
        set launch_latency [get_property $clock_pin arrival_max_rise]
        set cell_delay [expr {$first_arrival - $launch_latency}]
    }

    set net_delay 0.0
    set worst {-1 {}}
    set levels 0
    set kinds {buffer 0 inverter 0}
    set walk [list $start_pin]
    set previous_pin $start_pin
    set previous_arrival $first_arrival
    foreach point [lrange $points 1 end] {
        lassign $point pin arrival
        set delay [expr {$arrival - $previous_arrival}]
        if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port] && [$pin instance] eq [$previous_pin instance]} {
            set cell_delay [expr {$cell_delay + $delay}]
            if {[get_property [$pin instance] is_buffer]} {
                dict incr kinds buffer
            } elseif {[get_property [$pin instance] is_inverter]} {
                dict incr kinds inverter
            } else {
                incr levels
            }
            lappend walk $pin
        } else {
            set net_delay [expr {$net_delay + $delay}]
            if {$delay > [lindex $worst 0]} {
                set worst [list $delay [$pin net]]
            }
        }
        set previous_pin $pin
        set previous_arrival $arrival
    }
    lappend walk $end_pin

    set walked 0.0
    foreach from [lrange $walk 0 end-1] to [lrange $walk 1 end] {
        set walked [expr {$walked + [distance [location $from] [location $to]]}]
    }
    set direct [distance [location $start_pin] [location $end_pin]]
    lassign $worst worst_delay worst_net
    set worst_name [get_full_name $worst_net]
    set worst_net [sta::sta_to_db_net $worst_net]

    set row [list $slack $levels [dict get $kinds buffer] [dict get $kinds inverter] $cell_delay $net_delay \
        $launch_latency $capture_latency $direct $walked $worst_delay [fanout $worst_net] [routed_length $worst_net]]
    puts [format "%-4d %8.1f %6d %4d %4d %7.1f %7.1f %7s %7.1f %7.1f %7.1f %7.1f %6d %7.1f  %s, %s -> %s" \
        $index {*}[lreplace $row 6 6 [figure $launch_latency]] $worst_name [get_full_name $start_pin] [get_full_name $end_pin]]

    set class "[unit_of $start_pin] -> [unit_of $end_pin]"
    dict lappend classes $class $row
    dict set registers $class "[register_of $start_pin] -> [register_of $end_pin]" 1
}

puts ""
# classes come in the order of their worst path
puts "classes by launching and capturing unit, medians after the worst slack"
puts [format "%-5s %8s %6s %4s %4s %7s %7s %7s %7s %7s %7s %7s %6s %7s  %s" \
    paths worst levels buf inv cell net launch capture dist walk maxnet fanout length class]
dict for {class rows} $classes {
    set medians {}
    for {set column 1} {$column < [llength [lindex $rows 0]]} {incr column} {
        lappend medians [figure [median [lmap row $rows {lindex $row $column}]]]
    }
    puts [format "%-5d %8.1f %6s %4s %4s %7s %7s %7s %7s %7s %7s %7s %6s %7s  %s" \
        [llength $rows] [lindex $rows 0 0] {*}$medians $class]
    puts "      [join [dict keys [dict get $registers $class]] {, }]"
}
