# Setup slack at SS at the input and the output of each bank's r_targets register,
# on a routed database and its extracted parasitics. The register carries the port
# name tracker_alloc_targets after synthesis. The copies of AGENT_ENABLE are
# reported too where the database has them.
source $::env(SDIR_ROOT)/flow/read_libraries.tcl
read_db $::env(SDIR_SLACK_DB)
apply_flow_settings
set ::clock_tree_built 1
read_spef $::env(SDIR_SLACK_SPEF)
read_sdc $::env(SDIR_ROOT)/constraints/sdir_func.sdc

proc cell_of {name} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} {
        error "no single cell $name"
    }
    return $cell
}
proc pin_slack {cell pin} {
    set object [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
    if {[llength $object] != 1} {
        error "[get_full_name $cell] has no pin $pin"
    }
    return [get_property $object slack_max]
}

# registers by bank and bit
set block [ord::get_db_block]
set targets {}
set enables {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^core\.bank\[(\d)\]\.pipeline\.(tracker_alloc_targets|r_targets)\[(\d+)\]} $name -> bank - bit]} {
        dict set targets $bank $bit $name
    } elseif {[regexp {^core\.bank\[(\d)\]\.pipeline\.agent_enable\[(\d+)\]} $name -> bank bit]} {
        dict set enables $bank $bit $name
    }
}
foreach bank {0 1 2 3} {
    if {![dict exists $targets $bank] || [dict size [dict get $targets $bank]] != 16} {
        error "bank $bank: r_targets not found as 16 registers"
    }
}

# worst slack by bank and group of four agents
file delete -force $::env(SDIR_SLACK_REPORT).paths
set report [open $::env(SDIR_SLACK_REPORT) w]
puts $report [format "%-5s %-6s %12s %12s %12s" bank agents input_ps output_ps enable_ps]
set worst_input 1e9
set worst_output 1e9
foreach bank {0 1 2 3} {
    set bank_input 1e9
    set bank_output 1e9
    for {set group 0} {$group < 4} {incr group} {
        set input 1e9
        set output 1e9
        set enable ""
        for {set bit [expr {4 * $group}]} {$bit < 4 * $group + 4} {incr bit} {
            set cell [cell_of [dict get $targets $bank $bit]]
            set input [expr {min($input, [pin_slack $cell D])}]
            set output [expr {min($output, [pin_slack $cell QN])}]
            if {[dict exists $enables $bank $bit]} {
                set copy [pin_slack [cell_of [dict get $enables $bank $bit]] QN]
                set enable [expr {$enable eq "" ? $copy : min($enable, $copy)}]
            }
        }
        set bank_input [expr {min($bank_input, $input)}]
        set bank_output [expr {min($bank_output, $output)}]
        puts $report [format "%-5d %-6s %12.1f %12.1f %12s" $bank [expr {4 * $group}]-[expr {4 * $group + 3}] \
            $input $output [expr {$enable eq "" ? "-" : [format %.1f $enable]}]]
    }
    puts $report [format "%-5d %-6s %12.1f %12.1f" $bank all $bank_input $bank_output]
    set worst_input [expr {min($worst_input, $bank_input)}]
    set worst_output [expr {min($worst_output, $bank_output)}]
}
puts $report [format "worst input %.1f ps, worst output %.1f ps" $worst_input $worst_output]
close $report

# worst path through the output of bank 0's register, for the record
foreach bank {0 1 2 3} {
    set pins {}
    dict for {bit name} [dict get $targets $bank] {
        lappend pins [get_pins -of_objects [cell_of $name] -filter "lib_pin_name == QN"]
    }
    report_checks -path_delay max -through $pins -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $::env(SDIR_SLACK_REPORT).paths
}

# worst setup and hold paths through the ECO's new logic, where the database has it:
# the enable copies, the wait and hold flops and the edit's gates, which all carry
# agent_enable, agent_wait, agent_sample or agent_hold in their names
set new_pins {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {agent_(enable|wait|sample|hold)} $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend new_pins [get_pins [string map {[ \\[ ] \\]} $name]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
if {[llength $new_pins] > 0} {
    set report [open $::env(SDIR_SLACK_REPORT) a]
    foreach {delay label} {max setup min hold} {
        # one path for each path group (each clock, and the crossings' maximum delays); the worst of them
        set path ""
        foreach candidate [find_timing_paths -path_delay $delay -through $new_pins -group_path_count 1] {
            if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
                set path $candidate
            }
        }
        if {$path eq ""} {
            error "no $label path through the new logic"
        }
        puts $report [format "new logic, worst %s at SS: %.1f ps from %s to %s" $label \
            [expr {[get_property $path slack] * 1.0}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report_checks -path_delay $delay -through $new_pins -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $::env(SDIR_SLACK_REPORT).paths
    }
    puts $report "new logic: [llength $new_pins] output pins"
    close $report
}
