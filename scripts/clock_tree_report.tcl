# inputs
if {![info exists ::env(SDIR_CLOCK_DB)] || ![file readable $::env(SDIR_CLOCK_DB)]} {
    error "SDIR_CLOCK_DB must name a readable database"
}
if {[info exists ::env(SDIR_CLOCK_SPEF)] == [info exists ::env(SDIR_CLOCK_ESTIMATE)]} {
    error "set one of SDIR_CLOCK_SPEF and SDIR_CLOCK_ESTIMATE"
}
if {[info exists ::env(SDIR_CLOCK_SPEF)] && ![file readable $::env(SDIR_CLOCK_SPEF)]} {
    error "cannot read SDIR_CLOCK_SPEF $::env(SDIR_CLOCK_SPEF)"
}
if {[info exists ::env(SDIR_CLOCK_ESTIMATE)] && $::env(SDIR_CLOCK_ESTIMATE) ni {placement global_routing}} {
    error "SDIR_CLOCK_ESTIMATE must be placement or global_routing"
}
set start [clock seconds]

# libraries at the slow and typical corners
# The flow's library file reads SS and FF only. It is sourced here for its settings
# with no corner, and the same libraries are read for SS and TT.
set ::sdir_corners {}
source $::env(SDIR_ROOT)/flow/read_libraries.tcl
define_corners slow typical
foreach {corner process} {slow SS typical TT} {
    foreach vt {LVT RVT SLVT} {
        foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
            if {[string match *_250407.lib* $library]} {
                continue
            }
            read_liberty -corner $corner $library
        }
    }
    foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_32x46} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}

read_db $::env(SDIR_CLOCK_DB)
apply_flow_settings
set_wire_rc -clock -layer M5

# a tree must stand between the clock port and the registers
set block [ord::get_db_block]
set direct 0
foreach iterm [[[$block findBTerm dir_clk] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        incr direct
    }
}
if {$direct > 0} {
    error "no clock tree: the dir_clk port drives $direct register clock pins"
}

# wires, then the constraints against the tree
# The clocks are propagated before the estimate, which leaves ideal clock nets
# without wires.
set_propagated_clock [all_clocks]
if {[info exists ::env(SDIR_CLOCK_SPEF)]} {
    if {![read_spef $::env(SDIR_CLOCK_SPEF)]} {
        error "read_spef failed on $::env(SDIR_CLOCK_SPEF)"
    }
    set wires "extracted ($::env(SDIR_CLOCK_SPEF))"
} else {
    estimate_parasitics -$::env(SDIR_CLOCK_ESTIMATE)
    set wires "estimated ($::env(SDIR_CLOCK_ESTIMATE), clock nets on M5)"
}
set ::clock_tree_built 1
read_sdc $::env(SDIR_ROOT)/constraints/sdir_func.sdc
set slow [sta::find_scene slow]
set typical [sta::find_scene typical]
set units [$block getDbUnitsPerMicron]
puts "clock tree report: $::env(SDIR_CLOCK_DB), wires $wires"

proc pin_slew {pin scene} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [sta::time_ui_sta [$vertex slew_scenes_string $edge [list $scene] max false 4]]
            set worst [expr {max($worst, 1e12 * $slew)}]
        }
    }
    return $worst
}

# pin centre in um
proc pin_xy {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# x and y range and centroid of pins, in um
proc pin_box {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set count [llength $pins]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
        [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

proc half_perimeter {box} {
    lassign $box x_min x_max y_min y_max
    return [expr {$x_max - $x_min + $y_max - $y_min}]
}

proc net_driver {net} {
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {$driver eq "" || [$driver is_top_level_port]} {
        return port
    }
    return [get_property [$driver instance] ref_name]
}

proc wire_ff {net} {
    return [expr {1e15 * [$net wire_capacitance $::slow max]}]
}

# register clock pins
set macros [::clock_arrival::macros]
set flop_pins {}
set sram_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macros} {
        lappend sram_pins $pin
    } else {
        lappend flop_pins $pin
        dict set is_flop_pin $pin 1
    }
}
set gate_pins [lmap gate [get_cells -filter "ref_name =~ ICG*" *] {$gate find_pin CLK}]

# 1. insertion delay
puts "\n1. insertion delay, dir_clk at SS (ps; midway between early and late arrival)"
set flops {}
set srams {}
dict for {pin corners} [dict get [::clock_arrival::latencies] dir_clk] {
    set arrival [expr {1e12 * [dict get $corners slow]}]
    if {[get_property [$pin instance] ref_name] in $macros} {
        lappend srams [list $arrival [get_full_name $pin]]
    } else {
        lappend flops [list $arrival [get_full_name $pin]]
    }
}
puts [format "%-10s %6s %7s %7s %8s %7s %7s" "" count mean latest earliest skew "std dev"]
foreach {label list} [list flops $flops srams $srams] {
    set values [lmap item $list {lindex $item 0}]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set squares [tcl::mathop::+ {*}[lmap value $values {expr {($value - $mean) ** 2}}]]
    set sorted [lsort -real -index 0 $list]
    set earliest [lindex $sorted 0 0]
    set latest [lindex $sorted end 0]
    puts [format "%-10s %6d %7.1f %7.1f %8.1f %7.1f %7.1f" $label $count $mean $latest $earliest \
        [expr {$latest - $earliest}] [expr {sqrt($squares / $count)}]]
    dict set extremes $label [list [lindex $sorted 0 1] [lindex $sorted end 1]]
}
lassign [dict get $extremes flops] earliest_pin latest_pin
puts "latest flop $latest_pin, earliest flop $earliest_pin"

# 2. clock transition
puts "\n2. worst clock transition (ps; both corners on the same wires)"
puts [format "%-28s %7s %7s" "" SS TT]
foreach {label pins} [list "flop clock pins" $flop_pins "sram clock pins" $sram_pins "clock gate clock pins" $gate_pins] {
    set worst_slow 0.0
    set worst_typical 0.0
    foreach pin $pins {
        set worst_slow [expr {max($worst_slow, [pin_slew $pin $slow])}]
        set worst_typical [expr {max($worst_typical, [pin_slew $pin $typical])}]
    }
    puts [format "%-28s %7.1f %7.1f" "$label ([llength $pins])" $worst_slow $worst_typical]
}
set clock_nets [sta::find_all_clk_nets]
set worst_slow {0.0 ""}
set worst_typical {0.0 ""}
foreach net $clock_nets {
    set iterator [[sta::find_net [$net getName]] pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        set slew [pin_slew $pin $slow]
        if {$slew > [lindex $worst_slow 0]} {
            set worst_slow [list $slew [get_full_name $pin]]
        }
        set slew [pin_slew $pin $typical]
        if {$slew > [lindex $worst_typical 0]} {
            set worst_typical [list $slew [get_full_name $pin]]
        }
    }
    $iterator finish
}
puts [format "%-28s %7.1f %7.1f" "every clock net ([llength $clock_nets])" [lindex $worst_slow 0] [lindex $worst_typical 0]]
puts "worst clock net pin: [lindex $worst_slow 1] at SS, [lindex $worst_typical 1] at TT"

# sign-off counts register clock pins without the SRAMs
set ranked {}
foreach pin $flop_pins {
    lappend ranked [list [pin_slew $pin $typical] $pin]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
set over 0
foreach item $ranked {
    if {[lindex $item 0] > 60.0} {
        incr over
    }
}
puts "register clock pins over 60 ps at TT: $over of [llength $ranked]"
puts [format "%-56s %6s %6s %-22s %6s %7s" "clock pin" TT SS driver fanout "wire fF"]
foreach item [lrange $ranked 0 9] {
    lassign $item slew pin
    set net [$pin net]
    puts [format "%-56s %6.1f %6.1f %-22s %6d %7.1f" [get_full_name $pin] $slew [pin_slew $pin $slow] \
        [net_driver $net] [llength [sta::net_load_pins $net]] [wire_ff $net]]
}

# 3. derate cost
# Each figure is the endpoint's worst slack at SS, taken again with the clock or the
# data paths' cell and net derates at 1.0. The SRAMs' own 10% stays on their cells.
proc endpoint_check {pin} {
    sta::redirect_string_begin
    report_checks -to $pin -corner slow -path_delay max -format json
    set text [sta::redirect_string_end]
    if {![regexp {"slack": ([-+.e0-9]+)} $text -> slack] || ![regexp {"crpr": ([-+.e0-9]+)} $text -> crpr]} {
        error "no setup check read at [get_full_name $pin]"
    }
    set launch -
    set capture -
    set launch_start [string first {"source_clock_path"} $text]
    if {$launch_start >= 0} {
        set section [string range $text $launch_start [string first {"source_path"} $text]]
        set launch [format %.1f [expr {1e12 * [lindex [regexp -all -inline {"arrival": ([-+.e0-9]+)} $section] end]}]]
    }
    set capture_start [string first {"target_clock_path"} $text]
    if {$capture_start >= 0} {
        set section [string range $text $capture_start [string first {"data_arrival_time"} $text]]
        set capture [format %.1f [expr {1e12 * [lindex [regexp -all -inline {"arrival": ([-+.e0-9]+)} $section] end]}]]
    }
    regexp {"startpoint": "([^"]*)"} $text -> startpoint
    return [list [expr {1e12 * $slack}] $launch $capture [expr {1e12 * $crpr}] $startpoint]
}

proc derate_off {type} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate $type -early 1.0 $kind
        set_timing_derate $type -late 1.0 $kind
    }
}

# the constraints' own global derates, put back after each trial
set file [open $::env(SDIR_ROOT)/constraints/sdir_func.sdc]
set derates [lsearch -all -inline -regexp [split [read $file] \n] {^set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay$}]
close $file
if {[llength $derates] != 4} {
    error "expected four global set_timing_derate lines in sdir_func.sdc, found [llength $derates]"
}

set endpoints {}
foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [list [$path_end slack] [$path_end pin]]
}
set endpoints [lmap item [lrange [lsort -real -index 0 $endpoints] 0 9] {lindex $item 1}]
foreach pin $endpoints {
    dict set checks $pin [endpoint_check $pin]
}
derate_off -clock
foreach pin $endpoints {
    dict set clock_free $pin [lindex [endpoint_check $pin] 0]
}
foreach line $derates {
    eval $line
}
derate_off -data
foreach pin $endpoints {
    dict set data_free $pin [lindex [endpoint_check $pin] 0]
}
foreach line $derates {
    eval $line
}
puts "\n3. derate cost on the 10 worst setup endpoints at SS (ps)"
puts "cost = slack with the SDC's derates - slack with the clock or data derate at 1.0; launch - is a path from an input port"
puts [format "%-60s %7s %7s %7s %6s %7s %7s" endpoint slack launch capture crpr "clock" "data"]
foreach pin $endpoints {
    lassign [dict get $checks $pin] slack launch capture crpr startpoint
    puts [format "%-60s %7.1f %7s %7s %6.1f %7.1f %7.1f" [get_full_name $pin] $slack $launch $capture $crpr \
        [expr {$slack - [dict get $clock_free $pin]}] [expr {$slack - [dict get $data_free $pin]}]]
    puts "    from $startpoint"
}

# 4. leaves
set leaves {}
foreach pin $flop_pins {
    dict lappend leaf_pins [$pin net] $pin
}
dict for {net pins} $leaf_pins {
    set sinks [sta::net_load_pins $net]
    lappend leaves [list [half_perimeter [pin_box $sinks]] [get_full_name $net] [net_driver $net] [llength $sinks] [wire_ff $net]]
}
set leaves [lsort -real -decreasing -index 0 $leaves]
set diameters [lsort -real [lmap leaf $leaves {lindex $leaf 0}]]
puts "\n4. leaves: [llength $leaves] nets drive flop clock pins; sink box half-perimeter (um)"
puts [format "max %.1f, 90th percentile %.1f, mean %.1f" [lindex $diameters end] \
    [lindex $diameters [expr {int(0.9 * [llength $diameters])}]] [expr {[tcl::mathop::+ {*}$diameters] / [llength $diameters]}]]
puts [format "%-56s %-22s %6s %7s %9s" net driver sinks "wire fF" "diameter"]
foreach leaf [lrange $leaves 0 9] {
    lassign $leaf diameter name driver sinks wire
    puts [format "%-56s %-22s %6d %7.1f %9.1f" $name $driver $sinks $wire $diameter]
}

# 5. clock gates
proc gated_flops {net depth} {
    set found {}
    foreach pin [sta::net_load_pins $net] {
        if {[dict exists $::is_flop_pin $pin]} {
            lappend found $pin
            continue
        }
        set cell [[$pin instance] liberty_cell]
        if {$cell eq "NULL" || $depth > 20 || !([$cell is_buffer] || [$cell is_inverter])} {
            continue
        }
        set iterator [[$pin instance] pin_iterator]
        while {[$iterator has_next]} {
            set output [$iterator next]
            if {[$output is_driver] && [$output net] ne "NULL"} {
                lappend found {*}[gated_flops [$output net] [expr {$depth + 1}]]
            }
        }
        $iterator finish
    }
    return $found
}
set gates {}
foreach pin $gate_pins {
    set gate [$pin instance]
    set output [$gate find_pin GCLK]
    set registers [gated_flops [$output net] 0]
    if {![llength $registers]} {
        lappend gates [list 0.0 [get_full_name $gate] [get_property $gate ref_name] 0 - -]
        continue
    }
    set box [pin_box $registers]
    lassign [pin_xy $output] x y
    set distance [expr {abs($x - [lindex $box 4]) + abs($y - [lindex $box 5])}]
    lappend gates [list [half_perimeter $box] [get_full_name $gate] [get_property $gate ref_name] [llength $registers] \
        [format "%.1f x %.1f" [expr {[lindex $box 1] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 2]}]] [format %.1f $distance]]
}
set gates [lsort -real -decreasing -index 0 $gates]
puts "\n5. clock gates: [llength $gates]; the 10 with the largest register box (um; distance is Manhattan, gate output to the registers' centroid)"
puts [format "%-44s %-18s %6s %13s %9s %8s" gate cell flops box "half-per" distance]
foreach gate [lrange $gates 0 9] {
    lassign $gate diameter name cell count box distance
    puts [format "%-44s %-18s %6d %13s %9.1f %8s" $name $cell $count $box $diameter $distance]
}

# register group, for example *tracker.entry\[6\].*
if {[info exists ::env(SDIR_CLOCK_GROUP)]} {
    set group {}
    foreach pin $flop_pins {
        if {[string match $::env(SDIR_CLOCK_GROUP) [get_full_name [$pin instance]]]} {
            lappend group $pin
        }
    }
    if {![llength $group]} {
        error "no flop matches SDIR_CLOCK_GROUP $::env(SDIR_CLOCK_GROUP)"
    }
    set box [pin_box $group]
    puts [format "\nregisters %s: %d, clock pins from x %.1f to %.1f um and y %.1f to %.1f um, half-perimeter %.1f um" \
        $::env(SDIR_CLOCK_GROUP) [llength $group] {*}[lrange $box 0 3] [half_perimeter $box]]
    puts [format "%-56s %-22s %6s %6s %7s %9s %7s" "leaf net" driver group sinks "wire fF" diameter "TT max"]
    set group_nets {}
    foreach pin $group {
        dict lappend group_nets [$pin net] $pin
    }
    dict for {net pins} $group_nets {
        set sinks [sta::net_load_pins $net]
        set worst [tcl::mathfunc::max {*}[lmap pin $pins {pin_slew $pin $typical}]]
        puts [format "%-56s %-22s %6d %6d %7.1f %9.1f %7.1f" [get_full_name $net] [net_driver $net] [llength $pins] \
            [llength $sinks] [wire_ff $net] [half_perimeter [pin_box $sinks]] $worst]
        set driver [lindex [sta::net_driver_pins $net] 0]
        lassign [pin_xy $driver] x y
        puts [format "    driver %s at x %.1f y %.1f" [get_full_name $driver] $x $y]
    }
}

puts "\nrun time [expr {[clock seconds] - $start}] s"
