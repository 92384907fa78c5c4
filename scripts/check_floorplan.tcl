# Holds a placed database to the floorplan and scan rules. Exits with 1 on any miss
# and on anything that cannot be read.
set failures 0
proc result {ok text} {
    global failures
    if {!$ok} { incr failures }
    puts "[expr {$ok ? "pass" : "FAIL"}] $text"
}

if {[catch {
    source $::env(SDIR_ROOT)/flow/read_libraries.tcl
    source $::env(SDIR_ROOT)/flow/regions.tcl
    read_db $::env(SDIR_CHECK_ODB)
    set ::sdir_scan_free 1
    read_sdc $::env(SDIR_ROOT)/constraints/sdir_func.sdc

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    set tolerance 0.005

    # outline
    # B0 keeps A0's height and gives 6% of A0's width to the east.
    set revision [expr {[info exists ::env(SDIR_REVISION)] ? $::env(SDIR_REVISION) : "A0"}]
    set ratio [expr {$die_width / $die_height}]
    if {$revision eq "B0"} {
        result [expr {abs($die_width - 205.527) <= $tolerance && abs($die_height - 157.680) <= $tolerance}] \
            [format "B0 outline %.3f x %.3f um (205.527 x 157.680), ratio %.3f" $die_width $die_height $ratio]
    } else {
        result [expr {$ratio >= 1.35 && $ratio <= 1.45}] [format "outline %.3f x %.3f um, ratio %.3f (1.4 wider than tall)" $die_width $die_height $ratio]
    }

    # utilization
    # S is the scan-inserted cell area recorded when the core was sized. The placed
    # figure counts every standard cell but the taps and fillers, repair and tree
    # buffers included.
    set macro_area 0.0
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
            set placed_area [expr {$placed_area + $area}]
        }
    }
    set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
    set cell_area [[odb::dbDoubleProperty_find $block sdir_cell_area_um2] getValue]
    set target $::env(SDIR_CORE_UTILIZATION)
    set utilization [expr {$cell_area / $free_area}]
    if {$revision eq "B0"} {
        result [expr {$utilization <= 0.55}] [format "utilization S %.1f um2 over %.1f um2 = %.2f%% (55%% allowed for B0)" \
            $cell_area $free_area [expr {100 * $utilization}]]
    } else {
        # A0's utilization is fixed at RTL freeze, so the outline is held to the frozen S.
        # A later netlist moves the figure, which is held to B0's bound.
        set frozen_cell_area 9971.6
        set frozen [expr {$frozen_cell_area / $free_area}]
        result [expr {abs($frozen - $target) <= $tolerance}] [format "outline: frozen S %.1f um2 over %.1f um2 = %.2f%% (target %.1f%% at RTL freeze)" \
            $frozen_cell_area $free_area [expr {100 * $frozen}] [expr {100 * $target}]]
        result [expr {$utilization <= 0.55}] [format "utilization S %.1f um2 over %.1f um2 = %.2f%% (55%% allowed)" \
            $cell_area $free_area [expr {100 * $utilization}]]
    }
    puts [format "info placed cell area %.1f um2, %.2f%% of the core less macros" $placed_area [expr {100 * $placed_area / $free_area}]]

    # macro keep-outs
    set halo [[odb::dbDoubleProperty_find $block sdir_macro_halo_um] getValue]
    set intrusions 0
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    foreach macro $macros {
        set keep_out [$macro getHalo]
        if {$keep_out eq "NULL" || [microns [$keep_out xMin]] < $halo - 0.001 || [microns [$keep_out yMin]] < $halo - 0.001} {
            result 0 "keep-out of [$macro getName] is missing or below $halo um"
        }
    }
    foreach row [$block getRows] {
        set r [$row getBBox]
        foreach macro $macros {
            set m [$macro getBBox]
            if {[$r xMin] < [$m xMax] + [dbu $halo] && [$r xMax] > [$m xMin] - [dbu $halo] &&
                [$r yMin] < [$m yMax] + [dbu $halo] && [$r yMax] > [$m yMin] - [dbu $halo]} {
                incr intrusions
            }
        }
    }
    result [expr {$intrusions == 0}] "[llength $macros] macros, $intrusions rows within their $halo um keep-out"

    # directory way placement
    set ways {}
    foreach entry [directory_macros] {
        lassign $entry inst bank way
        dict set ways $bank $way $inst
    }
    set core_top [$core yMax]
    set core_bottom [$core yMin]
    set limit [expr {$revision eq "B0" ? [$core xMax] : [$core xMin] + 0.94 * [$core dx]}]
    set east_end 0
    for {set bank 0} {$bank < 4} {incr bank} {
        foreach {west east row} {0 1 north 2 3 south} {
            set west_inst [dict get $ways $bank $west]
            set east_inst [dict get $ways $bank $east]
            set west_box [$west_inst getBBox]
            set east_box [$east_inst getBBox]
            set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
            set flush [expr {$row eq "north" ? [$west_box yMax] == $core_top && [$east_box yMax] == $core_top \
                                             : [$west_box yMin] == $core_bottom && [$east_box yMin] == $core_bottom}]
            result [expr {[$west_inst getOrient] eq "MY" && [$east_inst getOrient] eq "R0"}] \
                "bank $bank $row ways $west and $east oriented [$west_inst getOrient] and [$east_inst getOrient] (MY and R0, pins facing the channel)"
            result [expr {$channel >= 8.0 && $channel <= 10.0}] [format "bank %d %s channel %.2f um (about 9 um)" $bank $row $channel]
            result $flush "bank $bank $row ways flush with the $row core edge"
            if {$bank > 0} {
                set previous [[dict get $ways [expr {$bank - 1}] $east] getBBox]
                result [expr {[$previous xMax] == [$west_box xMin]}] "bank $bank $row stands back to back with bank [expr {$bank - 1}]"
            }
            set east_end [expr {max($east_end, [$east_box xMax])}]
        }
    }
    foreach macro $macros {
        set east_end [expr {max($east_end, [[$macro getBBox] xMax])}]
    }
    result [expr {$east_end <= $limit}] [format "macros end at %.2f um, within %s (%.2f um)" [microns $east_end] [expr {$revision eq "B0" ? "B0's core" : "the west 94% of the core"}] [microns $limit]]

    # spill queue and slot macros against the rows, pins into the band
    lassign [logic_band] band_left band_bottom band_right band_top
    foreach master {fakeram7_128x64 fakeram_32x46} {
        foreach inst [instances_of $master] {
            set box [$inst getBBox]
            set against [expr {abs([microns [$box yMin]] - $band_bottom) < 1.2 || abs([microns [$box yMax]] - $band_top) < 1.2}]
            result [expr {$against && [$inst getOrient] in {R0 MY}}] \
                "[$inst getName] ([$inst getOrient]) stands within a halo of a macro row with its pins facing the band"
        }
    }

    # pins
    # A0's pins stay in the west 84.6% of its edges, which B0 keeps as its west 90%.
    set edge_share [expr {$revision eq "B0" ? 0.90 : 0.846}]
    set north_south_limit [expr {$edge_share * $die_width}]
    set sides {}
    set worst_north_south 0.0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            result 0 "pin $name is not placed"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getRoutingLevel]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$box xMin] == [$die xMin]} { set side west } elseif {[$box xMax] == [$die xMax]} { set side east } \
            elseif {[$box yMax] == [$die yMax]} { set side north } elseif {[$box yMin] == [$die yMin]} { set side south } \
            else { set side inside }
        dict lappend sides $side $name
        if {[string match host_* $name]} {
            set expected west
        } elseif {[string match acc* $name]} {
            set expected north
        } elseif {[string match mem_* $name] || $name in {dir_clk dir_rst_n}} {
            set expected south
        } else {
            set expected east
        }
        if {$side ne $expected} {
            result 0 "pin $name is on the $side edge, expected $expected"
        } elseif {$expected in {north south}} {
            set worst_north_south [expr {max($worst_north_south, $x)}]
            if {$x > $north_south_limit} {
                result 0 [format "pin %s at x %.3f um, beyond %.1f%% of the %s edge (%.3f um)" $name $x [expr {100 * $edge_share}] $side $north_south_limit]
            }
        } elseif {$expected eq "west" && ($y < $band_bottom || $y > $band_top)} {
            result 0 [format "pin %s at y %.3f um, outside the band (%.2f to %.2f um)" $name $y $band_bottom $band_top]
        }
        if {$layer > 7} {
            result 0 "pin $name is on routing level $layer, above M7"
        }
    }
    foreach side {west north south east} {
        puts [format "info %-5s edge %4d pins" $side [llength [expr {[dict exists $sides $side] ? [dict get $sides $side] : {}}]]]
    }
    result [expr {$worst_north_south <= $north_south_limit}] [format "north and south pins end at %.3f um, %.2f%% of the edge (%.1f%% allowed)" \
        $worst_north_south [expr {100 * $worst_north_south / $die_width}] [expr {100 * $edge_share}]]

    # scan chains
    # Each chain is traced from its scan_in port through buffers to the next shift
    # input, until a scan_out port is reached.
    set domain {}
    foreach {clock_domain clock} {directory dir_clk ring ring_clk} {
        foreach register [all_registers -clock $clock -edge_triggered] {
            dict set domain [[sta::sta_to_db_inst $register] getName] $clock_domain
        }
    }
    proc shift_loads {net} {
        set found {}
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDF* $master] && $pin eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {$pin eq "B1" && [regexp {^(.*)_scan_mux$} [$inst getName] -> flop_name]} {
                    lappend found [list flop [[ord::get_db_block] findInst $flop_name]]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend nets [[$inst getFirstOutput] getNet]
                }
            }
        }
        return $found
    }
    set chained {}
    set lengths {}
    for {set chain 0} {$chain < 9} {incr chain} {
        set port [$block findBTerm scan_in\[$chain\]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            result 0 "chain $chain has no scan_in port net"
            continue
        }
        set net [$port getNet]
        set length 0
        set wrong_domain 0
        set end ""
        set expected_domain [expr {$chain < 8 ? "directory" : "ring"}]
        while {1} {
            set loads [shift_loads $net]
            if {[llength $loads] != 1} {
                set end "a net with [llength $loads] shift loads"
                break
            }
            lassign [lindex $loads 0] kind object
            if {$kind eq "port"} {
                set end $object
                break
            }
            set name [$object getName]
            if {[dict exists $chained $name]} {
                set end "a loop at $name"
                break
            }
            dict set chained $name $chain
            incr length
            if {![dict exists $domain $name] || [dict get $domain $name] ne $expected_domain} {
                incr wrong_domain
            }
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} {
                set end "an open output at $name"
                break
            }
        }
        lappend lengths $length
        result [expr {$end eq "scan_out\[$chain\]" && $length > 0 && $wrong_domain == 0}] \
            "chain $chain: $length flops on [expr {$chain < 8 ? "dir_clk" : "ring_clk"}], ends at $end, $wrong_domain from another domain"
    }
    set directory_lengths [lrange $lengths 0 7]
    set spread [expr {[tcl::mathfunc::max {*}$directory_lengths] - [tcl::mathfunc::min {*}$directory_lengths]}]
    result [expr {$spread <= 1}] "dir_clk chains balanced, lengths $directory_lengths"
    set loose 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {([string match SDF* $master] || [string match DFF* $master]) && ![dict exists $chained [$inst getName]]} {
            incr loose
        }
    }
    result [expr {$loose == 0}] "[dict size $chained] flops in chains, $loose outside every chain"

    # layers
    set tech [ord::get_db_tech]
    # threshold voltage mix
    # Taps and fillers are left out: they carry no logic, and the routed database has
    # fillers of every flavour.
    set cell_count 0
    set slvt_count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name] && ![string match FILLER* $name]} {
            incr cell_count
            if {[string match *_ASAP7_75t_SL $name]} {
                incr slvt_count
            }
        }
    }
    set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
    result [expr {$slvt_share <= 32.0}] [format "SLVT %d of %d cells, %.1f%% (32%% allowed)" $slvt_count $cell_count $slvt_share]

    set min_layer [$block getMinRoutingLayer]
    set max_layer [$block getMaxRoutingLayer]
    result [expr {$min_layer >= 1 && $max_layer <= 7}] "signal routing layers $min_layer to $max_layer (M1 to M7 allowed)"
    foreach supply {VDD VSS} {
        set net [$block findNet $supply]
        set levels {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                dict set levels [[$box getTechLayer] getRoutingLevel] 1
            }
        }
        set top [tcl::mathfunc::max 0 {*}[dict keys $levels]]
        set pin_layers {}
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend pin_layers [[$box getTechLayer] getName]
                }
            }
        }
        set pin_layers [lsort -unique $pin_layers]
        result [expr {$top == 9 && [dict exists $levels 8] && $pin_layers eq "M9"}] \
            "$supply grid on routing levels [join [lsort -integer [dict keys $levels]] ,], supply pins on [join $pin_layers ,] (straps on M8 and M9, pins on M9)"
    }
} message]} {
    puts "FAIL the check could not run: $message"
    exit 1
}

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
