# Clock gate enables in the routed ECO
# A clock gate's own clock pin arrives before the registers below it by the gate and
# its gated subtree. On run 41's B0 each tracker status gate drove registers 90 um
# apart, at both ends of the band, and its clock pin arrived at 315 ps at the slow
# corner against 495 to 520 ps at its registers. Its enable comes from
# acc1_cmp_ready, so the port path into the gate missed setup by 16.05 ps at
# sign-off, and useful_skew.tcl, which delays flip-flops only, could not help.
# Below three of those gates the register branch began with one or two of the
# balancing buffers of clock_balance.tcl (35 to 55 ps), put there because the gate's
# other branch, a second gate, could not take the delay then.
#
# For a clock gate whose enable misses sdir_skew_slack_target, a balancing buffer
# that hangs on the gate's output moves in front of the gate's clock pin: its own
# branch keeps its arrival, the gate's clock pin and the gate's other branches are
# delayed by the buffer. It moves only while every register on those other branches
# keeps the room that useful_skew.tcl asks of a delayed register: its worst path out
# keeps sdir_skew_out_margin after the delay, and a register at a port stays within
# sdir_skew_port_bar of the registers' mean. No SRAM may hang on them. At most
# sdir_gate_hoist_depth buffers move in front of one gate in a session. Hold repair
# runs after.

set ::sdir_gate_hoist_depth 2
set ::sdir_gate_hoist_count 0
set ::sdir_gate_hoisted {}

# registers, clock gates and SRAMs below a clock net, through buffers, inverters and
# clock gates
proc sdir_gate_sinks {net} {
    set registers {}
    set holds_sram 0
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock]} {
                set holds_sram 1
            } elseif {[string match ICG* $name]} {
                set out [[$inst findITerm GCLK] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            } elseif {[$master isSequential]} {
                lappend registers [$inst getName]
            } elseif {[regexp {^(BUF|INV|HB)} $name]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return [list $registers $holds_sram]
}

# Whether every register on the gate's output net, except below the buffer, can be
# clocked later by delay ps. Returns "" or the reason why not.
proc sdir_gate_hoist_blocked {gclk_net buffer delay port_registers mean} {
    foreach iterm [$gclk_net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return "an SRAM on the gate"
        }
        set registers {}
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set registers [list [$inst getName]]
        } else {
            set out [expr {[string match ICG* [$master getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            lassign [sdir_gate_sinks [$out getNet]] registers holds_sram
            if {$holds_sram} {
                return "an SRAM below [$inst getName]"
            }
        }
        foreach register $registers {
            set clock_pin [get_pins $register/CLK]
            set arrival [sdir_skew_slow_arrival $clock_pin]
            if {$arrival eq ""} {
                return "no dir_clk arrival at $register"
            }
            if {[dict exists $port_registers $register]
                    && $arrival + $delay > $mean + $::sdir_skew_port_bar} {
                return [format "port register %s at %.1f ps" $register $arrival]
            }
            set out [sdir_skew_out_slack $clock_pin]
            if {$out < $delay + $::sdir_skew_out_margin} {
                return [format "%s has %.1f ps out" $register $out]
            }
        }
    }
    return ""
}

# Returns the number of buffers moved.
proc sdir_gate_hoist {tag port_registers} {
    set block [ord::get_db_block]
    set moved 0
    set mean [mean_clock_arrival dir_clk slow]
    set gates {}
    foreach end [find_timing_paths -path_delay max -group_path_count $::sdir_skew_endpoints \
            -endpoint_path_count 1 -slack_max $::sdir_skew_slack_target -sort_by_slack] {
        set slack [expr {1e12 * [$end slack]}]
        if {$slack >= $::sdir_skew_slack_target || [[$end pin] is_top_level_port]} continue
        set pin_name [get_full_name [$end pin]]
        set inst [sta::sta_to_db_inst [get_cells -of_objects [$end pin]]]
        if {![string match ICG* [[$inst getMaster] getName]] || ![string match */ENA $pin_name]} continue
        if {![dict exists $gates [$inst getName]]} {
            dict set gates [$inst getName] [list $inst $slack]
        }
    }
    dict for {name entry} $gates {
        lassign $entry gate slack
        while {![dict exists $::sdir_gate_hoisted $name]
                || [dict get $::sdir_gate_hoisted $name] < $::sdir_gate_hoist_depth} {
            set gclk_net [[$gate findITerm GCLK] getNet]
            set clock_iterm [$gate findITerm CLK]
            set in_net [$clock_iterm getNet]
            set buffer ""
            foreach iterm [$gclk_net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match balance_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                    set buffer $inst
                    break
                }
            }
            if {$buffer eq ""} {
                puts [format "gate skew %s: %s (%.1f ps) has no balancing buffer on its output" $tag $name $slack]
                break
            }
            sta::worst_slack_cmd max
            set before [sdir_skew_slow_arrival [get_pins [$gate getName]/CLK]]
            set delay [expr {[sdir_skew_slow_arrival [get_pins [$buffer getName]/Y]] \
                - [sdir_skew_slow_arrival [get_pins [$buffer getName]/A]]}]
            set why [sdir_gate_hoist_blocked $gclk_net $buffer $delay $port_registers $mean]
            if {$why ne ""} {
                puts [format "gate skew %s: %s (%.1f ps) keeps %s (%.1f ps): %s" $tag $name $slack \
                    [$buffer getName] $delay $why]
                break
            }
            # The buffer leaves the gate's output and a buffer of its master goes in
            # front of the gate's clock pin, both by the repair tool's own commands:
            # wires moved by hand left its parasitics estimate inconsistent, and the
            # next insert_buffer stopped with EST-0104 (trial on run 41's B0).
            set master [[$buffer getMaster] getName]
            set buffer_name [$buffer getName]
            set count [llength [$block getInsts]]
            remove_buffers [get_cells $buffer_name]
            if {[$block findInst $buffer_name] ne "NULL" || [llength [$block getInsts]] != $count - 1} {
                error "gate skew: removing $buffer_name did not remove it alone"
            }
            lassign [$gate getLocation] x y
            set units [$block getDbUnitsPerMicron]
            set index [incr ::sdir_gate_hoist_count]
            insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_pins [$gate getName]/CLK]] \
                -load_pins [get_pins [$gate getName]/CLK] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name gate_skew_${tag}_buf_$index -net_name gate_skew_${tag}_net_$index
            set new_net [[$gate findITerm CLK] getNet]
            set driver [$new_net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
                error "gate skew: no $master was inserted in front of $name"
            }
            $new_net setSigType CLOCK
            sta::worst_slack_cmd max
            puts [format "gate skew %s: %s (%.1f ps): %s (%.1f ps) moved in front of it as %s, clock pin %.1f -> %.1f ps" \
                $tag $name $slack $buffer_name $delay [[$driver getInst] getName] $before \
                [sdir_skew_slow_arrival [get_pins [$gate getName]/CLK]]]
            incr moved
            dict incr ::sdir_gate_hoisted $name
        }
    }
    puts "gate skew $tag: [dict size $gates] clock gate enables under target, $moved buffers moved"
    return $moved
}
