set ::sdir_corners {slow fast}
source $::env(SDIR_ROOT)/flow/read_libraries.tcl
read_db $::env(SDIR_ECO_START)
apply_flow_settings
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDIR_ROOT)/constraints/sdir_func.sdc

set reports $::env(SDIR_BUILD)/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc report_eco {when} {
    puts "eco: $when"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

# start state
# The fillers of the signed-off database go, so that the new cells find free sites.
# Every other cell is kept with its master and place, to find later what moved.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets_before [$net getName] [lsort $pins]
}

# Routed wires stay as they are. The global router takes the nets whose pins change
# at the end, and the untouched nets keep their extracted parasitics.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::sdir_corners {
    read_spef -corner $corner $::env(SDIR_ECO_SPEF)
}
read_sdc $::env(SDIR_ROOT)/constraints/sdir_func.sdc
report_eco "before the edit, B0 as signed off"

# register names from the synthesis of the patched RTL
# Equivalence matches registers by name. Synthesis keeps one copy of the enable,
# since the four are equal, and the edit clones it into the other banks under
# their own bank's name.
set stream [open $::env(SDIR_ECO_NETLIST)]
set netlist [read $stream]
close $stream
set registers {}
foreach {- name} [regexp -all -inline -line {^\s+DFF\S+\s+\\(\S*agent_(?:hold|sample|wait|enable)\S*)\s+\($} $netlist] {
    if {[regexp {^regs\.agent_(hold|sample|wait)(?:\[(\d+)\])?} $name -> kind bit]} {
        dict set registers $kind[expr {$bit eq "" ? "" : "($bit)"}] $name
    } elseif {[regexp {^core\.bank\[(\d)\]\.pipeline\.agent_enable\[(\d+)\](.*)$} $name -> bank bit suffix]} {
        dict set registers enable($bit) [list $bank $suffix]
    } else {
        error "unexpected register $name in the patched synthesis"
    }
}
if {[dict size $registers] != 35} {
    error "the patched synthesis has [dict size $registers] of the 35 new registers"
}
foreach {- name bank bit} [regexp -all -inline -line {^\s+DFF\S+\s+\\(core\.bank\[(\d)\]\.pipeline\.r_targets\[(\d+)\]\S*)\s+\($} $netlist] {
    set targets_name($bank,$bit) $name
}
if {[array size targets_name] != 64} {
    error "the patched synthesis has [array size targets_name] of the 64 r_targets registers"
}

# nets of the design
# The database keeps a bracket inside a flat name escaped, as the netlist reader
# wrote it.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc inst_of {name} {
    set inst [$::block findInst [escaped [string map {\\ ""} $name]]]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}
proc pin_net {name pin} {
    set net [[[inst_of $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin is not connected"
    }
    return $net
}
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "port $name has no net"
    }
    return $net
}
# a port's signal behind its input buffer, since sign-off wants a buffer between
# every switching port and its logic
proc buffered_port_net {name} {
    foreach iterm [[port_net $name] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    error "port $name has no input buffer"
}
proc named_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}
# the functional data pin of a flop, which is its scan multiplexer's A1 where the
# flop has an asynchronous reset and so no scan twin
proc data_pin {name} {
    set data [[inst_of $name] findITerm D]
    set driver [[$data getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *_scan_mux [[$driver getInst] getName]]} {
        return [[$driver getInst] findITerm A1]
    }
    return $data
}
proc location {name} {
    set box [[inst_of $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the flops' QN carries the inverted value
for {set bit 0} {$bit < 7} {incr bit} {
    set address_n($bit) [pin_net "ring_node.access_address\[$bit\]\$_DFF_P_" QN]
}
for {set bit 0} {$bit < 16} {incr bit} {
    set data_n($bit) [pin_net "ring_node.access_data\[$bit\]\$_DFF_P_" QN]
    set valid_n($bit) [pin_net "core.tracker.entry_valid\[$bit\]\$_SDFF_PN0_" QN]
}
set write_n [pin_net {ring_node.access_write$_DFF_P_} QN]
set request_n [pin_net {regs.request_synchronizer.data_out$_DFF_P_} QN]
set second_stage_n [pin_net {dir_reset_sync.second_stage$_DFF_PN0_} QN]
set refused [named_net regs.access_refused]
set access_now [named_net regs.access_now]
# test_mode is held by case analysis in every mode but scan, and has no input buffer
set test_mode [port_net test_mode]
set reset_pin [buffered_port_net dir_rst_n]
set acknowledge {regs.access_acknowledge$_DFF_PN0_}
set ready {regs.directory_ready$_DFF_PN0_}
set acknowledge_n [pin_net $acknowledge QN]
set init_busy_n [pin_net {core.init_busy$_SDFF_PP1_} QN]
set regs_place [location $acknowledge]

# The read data registers load through a clock gate on access_now, so a term ORed
# into their D is taken only when an access is done.
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^regs\.access_read_data\[(\d+)\]} $name -> bit] && $bit < 16} {
        set read_data($bit) $name
    }
}
for {set bit 0} {$bit < 16} {incr bit} {
    if {![info exists read_data($bit)]} {
        error "no read data register for bit $bit"
    }
    set name $read_data($bit)
    set gate [[[[inst_of $name] findITerm CLK] getNet] getFirstOutput]
    while {$gate ne "NULL" && [regexp {^(BUF|CKINV|INV|HB)} [[[$gate getInst] getMaster] getName]]} {
        set gate [[[[$gate getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]
            || [[[$gate getInst] findITerm ENA] getNet] ne $access_now} {
        error "$name is not clocked through a gate on regs.access_now"
    }
}

# r_targets of each bank, by its port name after synthesis
for {set bank 0} {$bank < 4} {incr bank} {
    for {set bit 0} {$bit < 16} {incr bit} {
        set targets($bank,$bit) [inst_of "core.bank\[$bank\].pipeline.tracker_alloc_targets\[$bit\]\$_SDFF_PP0_"]
    }
}

# new cells
set added {}
proc add_cell {master name place pins} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $::block $cell_master [escaped $name]]
    if {$inst eq "NULL"} {
        error "cell $name exists already"
    }
    lassign $place x y
    $inst setLocation [expr {$x - [$cell_master getWidth] / 2}] [expr {$y - [$cell_master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::added $inst
    return $inst
}
proc add_gate {master name place pins} {
    set net [odb::dbNet_create $::block [escaped ${name}_out]]
    add_cell $master $name $place [concat $pins [list Y $net]]
    return $net
}
set new_flops {}

# directory reset, rebuilt from the synchronizer and the pins as the RTL's mux
set reset_mux_low [add_gate NOR2x1_ASAP7_75t_L agent_enable_reset_sync $regs_place [list A $test_mode B $second_stage_n]]
set reset_n [add_gate AO21x1_ASAP7_75t_L agent_enable_reset_n $regs_place [list A1 $test_mode A2 $reset_pin B $reset_mux_low]]
set reset [add_gate INVx1_ASAP7_75t_L agent_enable_reset $regs_place [list A $reset_n]]

# new flops of the register block, created with their nets so that logic can use them
set hold_n [odb::dbNet_create $block agent_enable_hold_n]
set sample_n(0) [odb::dbNet_create $block agent_enable_sample_n_0]
set sample_n(1) [odb::dbNet_create $block agent_enable_sample_n_1]
for {set bit 0} {$bit < 16} {incr bit} {
    set wait_n($bit) [odb::dbNet_create $block agent_enable_wait_n_$bit]
}

# access_now waits while a write of AGENT_ENABLE waits
set driver [$access_now getFirstOutput]
set access_raw [odb::dbNet_create $block agent_enable_access_raw]
$driver disconnect
$driver connect $access_raw
add_cell AND2x2_ASAP7_75t_L agent_enable_access_now [location [[$driver getInst] getName]] \
    [list A $access_raw B $hold_n Y $access_now]

# write of address 0x11
set match_low [add_gate AND5x1_ASAP7_75t_L agent_enable_match_low $regs_place \
    [list A $address_n(1) B $address_n(2) C $address_n(3) D $address_n(5) E $address_n(6)]]
set match_high [add_gate NOR2x1_ASAP7_75t_L agent_enable_match_high $regs_place [list A $address_n(0) B $address_n(4)]]
set write_taken [add_gate NOR2x1_ASAP7_75t_L agent_enable_write_taken $regs_place [list A $write_n B $refused]]
set write [add_gate AND4x1_ASAP7_75t_L agent_enable_write $regs_place \
    [list A $access_now B $match_low C $match_high D $write_taken]]
set write_n_net [add_gate INVx1_ASAP7_75t_L agent_enable_write_n $regs_place [list A $write]]

# response wait
# The wait registers stand at the tracker's valid registers (below), about 100 um
# from the register block. The AND gates of the wait registers stand at their
# centroid, at twice the drive, so that four nets, not sixteen, cross to the
# register block, and the repairs may buffer them: with every wait output wired to
# the register block, the routed wait_n_6 reached 0.331 ns of slew at SS against
# the 0.32 ns limit (run 42).
proc entries_place {bits} {
    set sum_x 0
    set sum_y 0
    foreach bit $bits {
        lassign [location "core.tracker.entry_valid\[$bit\]\$_SDFF_PN0_"] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $bits]}] [expr {$sum_y / [llength $bits]}]]
}
set waits_0 [add_gate AND3x2_ASAP7_75t_L agent_enable_done_waits_0 [entries_place {0 1 2}] \
    [list A $wait_n(0) B $wait_n(1) C $wait_n(2)]]
set done_0 [add_gate AND3x1_ASAP7_75t_L agent_enable_done_0 $regs_place \
    [list A $sample_n(0) B $sample_n(1) C $waits_0]]
set done_1 [add_gate AND5x2_ASAP7_75t_L agent_enable_done_1 [entries_place {3 4 5 6 7}] \
    [list A $wait_n(3) B $wait_n(4) C $wait_n(5) D $wait_n(6) E $wait_n(7)]]
set done_2 [add_gate AND5x2_ASAP7_75t_L agent_enable_done_2 [entries_place {8 9 10 11 12}] \
    [list A $wait_n(8) B $wait_n(9) C $wait_n(10) D $wait_n(11) E $wait_n(12)]]
set done_3 [add_gate AND3x2_ASAP7_75t_L agent_enable_done_3 [entries_place {13 14 15}] \
    [list A $wait_n(13) B $wait_n(14) C $wait_n(15)]]
set done [add_gate AND4x1_ASAP7_75t_L agent_enable_done $regs_place \
    [list A $done_0 B $done_1 C $done_2 D $done_3]]
set done_n [add_gate INVx1_ASAP7_75t_L agent_enable_done_n $regs_place [list A $done]]

# acknowledge
# The old next state stands for an access that is not held, and an acknowledge
# that is high, or owed to a held write whose entries have freed, stays while the
# request does. Directory ready follows the new acknowledge.
set owed [add_gate OAI21x1_ASAP7_75t_L agent_enable_owed $regs_place \
    [list A1 $hold_n A2 $done_n B $acknowledge_n]]
set requested [add_gate NOR2x1_ASAP7_75t_L agent_enable_requested $regs_place [list A $test_mode B $request_n]]
set answer [add_gate AND3x1_ASAP7_75t_L agent_enable_answer $regs_place \
    [list A $requested B $owed C $reset_n]]
set data [data_pin $acknowledge]
set old [$data getNet]
$data disconnect
set acknowledge_next [add_gate AO31x2_ASAP7_75t_L agent_enable_acknowledge [location $acknowledge] \
    [list A1 $old A2 $hold_n A3 $write_n_net B $answer]]
$data connect $acknowledge_next
# init_busy's inverted output also reaches SRAM inputs of banks 0 and 1, and the
# repairs may not touch the signed-off net. With the AND at the register block
# loading that net directly, its flip-flop drove 16.3 fF and took 107 ps at SS, and
# init_busy missed bank 0's SRAM addresses by 5.0 ps (run 42, first ECO). A buffer
# beside the flip-flop adds one pin to the net and carries the new wire.
set init_busy_tap [add_gate BUFx2_ASAP7_75t_L agent_enable_init_busy_tap [location {core.init_busy$_SDFF_PP1_}] \
    [list A $init_busy_n]]
set idle [add_gate AND2x2_ASAP7_75t_L agent_enable_idle [location $ready] [list A $reset_n B $init_busy_tap]]
set data [data_pin $ready]
$data disconnect
$data connect [add_gate OR2x2_ASAP7_75t_L agent_enable_ready [location $ready] [list A $acknowledge_next B $idle]]

# hold, samples and the entries still to free
set hold_stay [add_gate NOR3x1_ASAP7_75t_L agent_enable_hold_stay $regs_place [list A $hold_n B $request_n C $done]]
set hold_next [add_gate OA21x2_ASAP7_75t_L agent_enable_hold_next $regs_place [list A1 $write A2 $hold_stay B $reset_n]]
set sample_next(0) [add_gate AND2x2_ASAP7_75t_L agent_enable_sample_next_0 $regs_place [list A $write B $reset_n]]
set sample_next(1) [add_gate NOR2x1_ASAP7_75t_L agent_enable_sample_next_1 $regs_place [list A $sample_n(0) B $reset]]
foreach {key net data} [list hold $hold_n $hold_next sample(0) $sample_n(0) $sample_next(0) sample(1) $sample_n(1) $sample_next(1)] {
    set inst [add_cell SDFHx1_ASAP7_75t_L [dict get $registers $key] $regs_place [list D $data QN $net]]
    lappend new_flops $inst
}
# Each entry's wait logic stands at its valid register, which feeds the bank loop's
# busy check, so that its output gains a short stub only.
for {set bit 0} {$bit < 16} {incr bit} {
    set place [location "core.tracker.entry_valid\[$bit\]\$_SDFF_PN0_"]
    set next [add_gate AOI211x1_ASAP7_75t_L agent_enable_wait_next_$bit $place \
        [list A1 $sample_n(1) A2 $wait_n($bit) B $valid_n($bit) C $reset]]
    lappend new_flops [add_cell SDFHx1_ASAP7_75t_L [dict get $registers wait($bit)] $place [list D $next QN $wait_n($bit)]]
}

# enable copies
# Each bank holds its own copy beside its r_targets register, and the AND with
# r_targets is an OR of the two inverted outputs, since SDFH has only QN. Loads of
# r_targets move to the masked net, but for the next scan flop's SI. The register
# takes the name that the patched synthesis gives it, since its released name was
# that of the bank's output, which now carries the masked value, and equivalence
# pairs registers by name.
set keep_n [add_gate OR2x2_ASAP7_75t_L agent_enable_keep_n $regs_place [list A $write B $reset]]
for {set bit 0} {$bit < 16} {incr bit} {
    set place [location "ring_node.access_data\[$bit\]\$_DFF_P_"]
    set set_n($bit) [add_gate OA21x2_ASAP7_75t_L agent_enable_set_n_$bit $place \
        [list A1 $write_n_net A2 $data_n($bit) B $reset_n]]
}
lassign [dict get $registers enable(0)] synthesized_bank suffix
for {set bank 0} {$bank < 4} {incr bank} {
    for {set bit 0} {$bit < 16} {incr bit} {
        set target $targets($bank,$bit)
        set place [location [$target getName]]
        set name "core.bank\[$bank\].pipeline.agent_enable\[$bit\]$suffix"
        set enable_n($bank,$bit) [odb::dbNet_create $block agent_enable_n_${bank}_$bit]
        set next [add_gate OAI21x1_ASAP7_75t_L agent_enable_next_${bank}_$bit $place \
            [list A1 $keep_n A2 $enable_n($bank,$bit) B $set_n($bit)]]
        lappend new_flops [add_cell SDFHx1_ASAP7_75t_L $name $place [list D $next QN $enable_n($bank,$bit)]]

        set released [$target getName]
        if {![$target rename [escaped $targets_name($bank,$bit)]]} {
            error "$released cannot take the name $targets_name($bank,$bit)"
        }
        dict set before [$target getName] [dict get $before $released]
        dict unset before $released
        set targets_n [[$target findITerm QN] getNet]
        set masked [odb::dbNet_create $block agent_enable_targets_${bank}_$bit]
        set moved 0
        foreach iterm [$targets_n getITerms] {
            if {$iterm eq [$target findITerm QN]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} continue
            $iterm disconnect
            $iterm connect $masked
            incr moved
        }
        if {$moved == 0} {
            error "[$target getName] drives no load to mask"
        }
        add_cell OR2x2_ASAP7_75t_L agent_enable_mask_${bank}_$bit $place [list A $targets_n B $enable_n($bank,$bit) Y $masked]
    }
}

# read term, from bank 3's copy as in the RTL, the copy nearest the register block
# The copies are equal only in the states that the design reaches, so the netlist
# must read the copy that the RTL reads for the register-by-register comparison.
set read_place [location $read_data(0)]
set read_bank 3
set refused_n [add_gate INVx1_ASAP7_75t_L agent_enable_refused_n $read_place [list A $refused]]
set select_n [add_gate NAND3x1_ASAP7_75t_L agent_enable_read_select_n $read_place \
    [list A $match_low B $match_high C $refused_n]]
for {set bit 0} {$bit < 16} {incr bit} {
    set data [[inst_of $read_data($bit)] findITerm D]
    set old [$data getNet]
    set place [location $read_data($bit)]
    set term [add_gate NOR2x1_ASAP7_75t_L agent_enable_read_term_$bit $place [list A $select_n B $enable_n($read_bank,$bit)]]
    $data disconnect
    $data connect [add_gate OR2x2_ASAP7_75t_L agent_enable_read_data_$bit $place [list A $old B $term]]
}
puts [format "eco: %d cells added by the edit, %d of them flops; the read term takes bank %d's copy" \
    [llength $added] [llength $new_flops] $read_bank]

# clock leaves
# A new flop takes its clock from the nearest leaf of the ungated tree that stays
# within the leaf bounds of the clock tree (15 registers, 30 um half-perimeter), and is
# placed inside that leaf's register box. A leaf behind a clock gate would stop the flop
# whenever the gate is off.
proc leaf_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend registers [$iterm getInst]
        }
    }
    return $registers
}
proc ungated {net} {
    for {set level 0} {$level < 64} {incr level} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "dir_clk"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set registers [leaf_registers $net]
    if {[llength $registers] == 0 || [llength $registers] >= 15 || ![ungated $net]} continue
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst $registers {
        lassign [location [$inst getName]] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    # a margin for legalization under the 30 um bound
    if {($x1 - $x0) + ($y1 - $y0) > 26 * $units} continue
    dict set leaves [$net getName] [list $net [llength $registers] $x0 $y0 $x1 $y1]
}
puts "eco: [dict size $leaves] ungated leaves with room"
set leaf_of {}
foreach inst $new_flops {
    lassign [location [$inst getName]] x y
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf net count x0 y0 x1 y1
        if {$count >= 15} continue
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $name $distance $px $py]
        }
    }
    if {$best eq ""} {
        error "no ungated leaf has room for [$inst getName]"
    }
    lassign $best name distance px py
    dict set leaves $name [lreplace [dict get $leaves $name] 1 1 [expr {[lindex [dict get $leaves $name] 1] + 1}]]
    dict set leaf_of [$inst getName] $name
    set master [$inst getMaster]
    $inst setLocation [expr {int($px) - [$master getWidth] / 2}] [expr {int($py) - [$master getHeight] / 2}]
    [$inst findITerm CLK] connect [lindex [dict get $leaves $name] 0]
}

# legalization of the new cells alone
global_connect
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# scan chains
# The new flops are cut, in order of x, into one run for each directory chain, with
# as many flops as bring the chains to lengths that differ by at most one. Each run
# goes into the chain whose flop, one with its next shift input on its own output
# net, lies nearest to the run, and follows it in order of x. A buffer at each end
# of a run keeps the long shift wires off the functional nets of both chains. A
# chain passes port buffers at its ends, and the scan mux of a flop with an
# asynchronous reset stands in for its shift input.
proc shift_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend found [list $iterm $inst]
        } elseif {$pin eq "B1" && [string match *_scan_mux [$inst getName]]} {
            lappend found [list $iterm [$::block findInst [string range [$inst getName] 0 end-9]]]
        }
    }
    return $found
}
proc chain_end {net chain} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            return 1
        }
    }
    return 0
}
for {set chain 0} {$chain < 8} {incr chain} {
    set members {}
    set net [port_net scan_in\[$chain\]]
    set previous ""
    set direct 1
    for {set step 0} {![chain_end $net $chain]} {incr step} {
        if {$step > 100000} {
            error "chain $chain does not end"
        }
        set next [shift_inputs $net]
        if {[llength $next] > 1} {
            error "chain $chain forks at [$net getName]"
        }
        if {[llength $next] == 1} {
            lassign [lindex $next 0] shift_in element
            if {$previous ne ""} {
                dict set links [$previous getName] [expr {$direct ? $shift_in : ""}]
            }
            lappend members $element
            set previous $element
            set direct 1
            set net [[$element findITerm QN] getNet]
            continue
        }
        set buffer ""
        set frontier [list $net]
        for {set depth 0} {$depth < 8 && $buffer eq ""} {incr depth} {
            set outputs {}
            foreach through $frontier {
                foreach iterm [$through getITerms] {
                    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
                    set output [[[$iterm getInst] findITerm Y] getNet]
                    if {$output eq "NULL"} continue
                    if {[llength [shift_inputs $output]] || [chain_end $output $chain]} {
                        set buffer $output
                    }
                    lappend outputs $output
                }
            }
            set frontier $outputs
        }
        if {$buffer eq ""} {
            error "chain $chain ends at [$net getName] before scan_out\[$chain\]"
        }
        set direct 0
        set net $buffer
    }
    if {$previous ne ""} {
        dict set links [$previous getName] ""
    }
    set chains($chain) $members
}
# each new flop takes scan_en from the nearest branch of its tree
set scan_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops [concat [location [$inst getName]] [list [[$inst findITerm SE] getNet]]]
    }
}
proc scan_enable_near {inst} {
    lassign [location [$inst getName]] x y
    set best ""
    foreach entry $::scan_flops {
        lassign $entry fx fy net
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    return [lindex $best 0]
}
set total [llength $new_flops]
for {set chain 0} {$chain < 8} {incr chain} {
    incr total [llength $chains($chain)]
}
set order {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend order [list $chain [llength $chains($chain)]]
}
set order [lsort -integer -decreasing -index 1 $order]
set runs {}
foreach entry $order {
    lassign $entry chain length
    set final [expr {$total / 8 + ([lsearch -exact $order $entry] < $total % 8 ? 1 : 0)}]
    if {$final < $length} {
        error "chain $chain is longer than the balanced length $final"
    }
    lappend runs [list $chain [expr {$final - $length}]]
}
set by_x {}
foreach inst $new_flops {
    lappend by_x [concat [location [$inst getName]] [list $inst]]
}
set by_x [lsort -integer -index 0 $by_x]
set start 0
set taken {}
set placed_runs {}
foreach run [lsort -integer -index 1 $runs] {
    lassign $run - count
    set members [lrange $by_x $start [expr {$start + $count - 1}]]
    incr start $count
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
    }
    lappend placed_runs [list $count [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}] \
        [lmap member $members {lindex $member 2}]]
}
foreach placed $placed_runs {
    lassign $placed count x y flops
    if {$count == 0} continue
    set best ""
    foreach run $runs {
        lassign $run chain quota
        if {$quota != $count || [dict exists $taken $chain]} continue
        set index 0
        foreach member $chains($chain) {
            if {[dict get $links [$member getName]] ne ""} {
                lassign [location [$member getName]] mx my
                set distance [expr {abs($mx - $x) + abs($my - $y)}]
                if {$best eq "" || $distance < [lindex $best 2]} {
                    set best [list $chain $index $distance]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "no chain takes a run of $count flops"
    }
    lassign $best chain index
    dict set taken $chain 1
    set previous [lindex $chains($chain) $index]
    set shift_in [dict get $links [$previous getName]]
    set flops [lsort -command {apply {{a b} {
        expr {[lindex [location [$a getName]] 0] - [lindex [location [$b getName]] 0]}
    }}} $flops]
    set net [add_gate BUFx2_ASAP7_75t_L agent_enable_scan_in_$chain [location [$previous getName]] \
        [list A [[$previous findITerm QN] getNet]]]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect [scan_enable_near $inst]
        set net [[$inst findITerm QN] getNet]
    }
    set net [add_gate BUFx2_ASAP7_75t_L agent_enable_scan_out_$chain [location [[lindex $flops end] getName]] \
        [list A $net]]
    $shift_in disconnect
    $shift_in connect $net
    set chains($chain) [concat [lrange $chains($chain) 0 $index] $flops [lrange $chains($chain) [expr {$index + 1}] end]]
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend lengths [llength $chains($chain)]
}
puts "eco: directory chain lengths $lengths"

# repair
# The repairs estimate the new nets from placement, under the extracted values of
# the rest. On global-route estimates every repair stopped with EST-0104 once the
# edit had added nets, with or without the extracted values and after a fresh
# incremental global route of the new nets alike.
estimate_parasitics -placement
foreach corner $::sdir_corners {
    read_spef -corner $corner $::env(SDIR_ECO_SPEF)
}
read_sdc $::env(SDIR_ROOT)/constraints/sdir_func.sdc
report_eco "after the edit, new nets estimated from placement"

# Sizing first, then buffering, on the new nets alone: the nets of the signed-off
# database are dont_touch, and so are its cells but for the loads of new nets, which a
# buffer must be able to reach. Those may be sized up only.
proc hold_signed_off {flag} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::before [$inst getName]]} continue
        set on_new_net 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && ![dict exists $::nets_before [$net getName]]} {
                set on_new_net 1
            }
        }
        $inst setDoNotTouch [expr {$flag && !$on_new_net}]
    }
    foreach net [$::block getNets] {
        if {[dict exists $::nets_before [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch $flag
        }
    }
}
hold_signed_off 1
source $::env(SDIR_ROOT)/flow/wire_length.tcl
# The slew margin covers placement estimates of the new long nets: with 10%, 16
# inputs of the wait's AND tree read up to 0.378 ns at sign-off (run 32).
if {[catch {repair_design -slew_margin 30 -cap_margin 10 -max_wire_length $::sdir_max_wire_length} message]} {
    puts "eco: design repair stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -skip_size_down -verbose} message]} {
    puts "eco: setup repair by sizing stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal -skip_size_down -verbose} message]} {
    puts "eco: setup repair stopped: $message"
}
# The hold margin covers the gap between the placement estimate and the routed
# result: with 5 ps, two shift inputs of new flops read -1.4 and -1.0 ps at FF after
# routing (run 32).
if {[catch {repair_timing -hold -hold_margin 15 -verbose} message]} {
    puts "eco: hold repair stopped: $message"
}
report_eco "after the repairs"
hold_signed_off 0

# legalization of the repair's cells
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# what changed
set moved 0
set resized 0
set removed 0
dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $entry master place orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr new_cells
    }
}
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort $pins]} continue
    dict set touched $name $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "eco: %d cells added, %d removed, %d resized, %d moved; %d nets to route again" \
    $new_cells $removed $resized $moved [dict size $touched]]
set stream [open $reports/eco_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream
set stream [open $reports/eco_leaves.txt w]
dict for {name leaf} $leaf_of {
    puts $stream "$name $leaf"
}
close $stream
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        puts "eco: resized [lindex [dict get $before $name] 0] to [[$inst getMaster] getName]: $name"
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

estimate_parasitics -global_routing
report_eco "after the edit, on global routes"
report_checks -path_delay max -through [get_pins agent_enable_mask_*/Y] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/eco_mask_setup.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -scenes slow \
    -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -scenes fast \
    -fields {slew cap fanout} -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_design_area

write_db $::env(SDIR_BUILD)/eco.odb
