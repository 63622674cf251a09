source flow/settings.tcl
source flow/common.tcl
set trunk_procs_only 1
source flow/check_trunk.tcl
source flow/route_steps.tcl

# One mode and one corner a session, as the sign-off times them. A session
# with both corners gives the ring clock's mux in shift the slow corner's
# latency at the fast corner too, and the repair there missed a removal
# check of the ring reset (run trial-14).
set action $::env(REPAIR_ACTION)
set mode $::env(REPAIR_MODE)
set corner $::env(REPAIR_CORNER)
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
set sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
set cell_lib [lindex [dict get $corner_views $corner] 0]

# READ
read_db $layout_dir/$input.odb
set_thread_count $threads
read_liberty [file join [file dirname $slow_lib] $cell_lib]
read_liberty $sram_lib
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]

# PARASITICS
# The constraints are read after the parasitics, as in the hand-off's
# session, so that the port budgets refer to the register nearest the mean
# arrival on the extracted wires. Read before them, they refer to another
# register, and the derivative's hold from out_ready at ff read 0.031 ns
# in the repair where the sign-off read 0.019 ns (run trial-15e).
extract_corners $layout_dir/$output $corner
read_spef $layout_dir/${output}_$corner.spef
set ::clock_tree_built 1
read_checked_sdc $sdc
set before [list [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_check_slack]]

# REPAIR
# Every placed cell is locked, so that only new and resized cells move.
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# CLOCK BALANCE
# The balance step sizes the clock tree's own cells (flow/clock_balance.tcl)
# and repairs nothing else. A resized cell is placed again, and each of its
# nets is routed again unless the new size's pin covers the old one's
# shapes. Two trunk nets routed again came out 65% and 83% longer than the
# trunk routing had made them, and the clock report read a register skew
# of 0.439 ns where the balance had left 0.184 ns (run trial-16).
if {$action eq "balance"} {
    source flow/clock_balance.tcl
    set kept_wires 0
    dict for {inst old_master} [balance_clock [lindex $clock_ports 0]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
                continue
            }
            if {[pin_covered $inst $old_master [[$iterm getMTerm] getName]]} {
                incr kept_wires
                continue
            }
            release_wire $net
        }
        $inst setPlacementStatus PLACED
    }
    set balance_summary "$balance_summary; $kept_wires pin wires kept"
    puts $balance_summary
} elseif {$action ne "repair"} {
    fail "no routed step $action"
}

# FAR CLOCK SINKS
# A register alone on a leaf of the tree, far from the leaf's buffer, gets a
# slow clock edge. The synthesized ring_out register sat by its port, 718 um
# below its leaf buffer, at 151 ps of clock slew at tt (run trial-14). Such
# a register moves halfway toward its buffer, and the repair below then
# buffers its data nets where they grow too long. Moved right next to the
# buffer, the ring_out register lost 0.3 ns of setup from scan_in in shift.
if {$action eq "repair" && $corner eq "slow"} {
    set reach [dbu $clock_sink_reach]
    foreach inst $locked {
        if {[is_spare $inst] || (![is_flop [$inst getMaster]] && ![is_scan_flop [$inst getMaster]])} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$inst findITerm CLK_N]
        }
        set net [$clock_pin getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set buffer [[$net getFirstOutput] getInst]
        set dx [expr {[[$inst getBBox] xCenter] - [[$buffer getBBox] xCenter]}]
        set dy [expr {[[$inst getBBox] yCenter] - [[$buffer getBBox] yCenter]}]
        set distance [expr {abs($dx) + abs($dy)}]
        if {$distance <= $reach} {
            continue
        }
        set x [expr {[[$buffer getBBox] xCenter] + $dx / 2}]
        set y [expr {[[$buffer getBBox] yCenter] + $dy / 2}]
        puts [format "far clock sink: %s moves %.0f um toward %s" [$inst getName] \
            [microns [expr {$distance / 2}]] [$buffer getName]]
        foreach iterm [$inst getITerms] {
            set moved_net [$iterm getNet]
            if {$moved_net ne "NULL" && ![$moved_net isSpecial] && [$moved_net getWire] ne "NULL"} {
                release_wire $moved_net
            }
        }
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
    }
}

# FAR LEAVES
# A leaf buffer of the tree stands in the band, and its registers may lie
# outside it, in the clock channel. In the derivative with its root relay
# a ring leaf 250 um above its 22 registers gave them 155 ps of clock slew
# at tt, over the sign-off's 150 ps. A leaf buffer of more than one
# register whose registers read more than the leaf slew limit at ss moves
# halfway toward their centroid, as a far register does toward its
# buffer above, and its nets are routed again. Moved all the way, such
# leaves made their registers earlier and the derivative's port-register
# skew in shift rose from 0.092 to 0.184 ns (run trial-23).
if {$action eq "repair" && $corner eq "slow"} {
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net getSigType] ne "CLOCK" || ![is_repeater [[$driver getInst] getMaster]]} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
        set registers 1
        set worst 0.0
        foreach iterm $loads {
            set master [[$iterm getInst] getMaster]
            if {![is_flop $master] && ![is_scan_flop $master]} {
                set registers 0
                break
            }
            set pin [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {!$registers || [llength $loads] < 2 || $worst <= $clock_max_slew} {
            continue
        }
        set buffer [$driver getInst]
        lassign [centroid $loads] cx cy
        set x [expr {([[$buffer getBBox] xCenter] + $cx) / 2}]
        set y [expr {([[$buffer getBBox] yCenter] + $cy) / 2}]
        set width [[$buffer getMaster] getWidth]
        puts [format "far leaf: %s at %.3f ns moves %.0f um toward the centroid of its %d registers" \
            [$buffer getName] $worst [microns [expr {abs($x - [[$buffer getBBox] xCenter]) + abs($y - [[$buffer getBBox] yCenter])}]] \
            [llength $loads]]
        foreach iterm [$buffer getITerms] {
            set moved_net [$iterm getNet]
            if {$moved_net ne "NULL" && ![$moved_net isSpecial] && [$moved_net getWire] ne "NULL"} {
                release_wire $moved_net
            }
        }
        $buffer setPlacementStatus PLACED
        $buffer setLocation [expr {$x - $width / 2}] $y
    }
}

# PORT BUFFERS
# The sign-off wants a buffer at every port that switches. The tree stage
# leaves an input whose loads are all registers without one, and hold
# repair before routing used to put a delay cell there. With hold repaired
# on routed wires alone, nine data inputs of the derivative reached their
# registers bare (run trial-18), so the first step buffers any such input.
if {$action eq "repair" && $mode eq "func" && $corner eq "slow"} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" ||
            [$bterm getName] in $clock_ports} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_repeater [[$iterm getInst] getMaster]]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            release_wire $net
        }
        insert_buffer -buffer_cell $port_buffer -net [$net getName] \
            -buffer_name port_buffer -net_name port_net
        puts "port [$bterm getName] buffered"
    }
}

# REPAIR
# On the extracted wires of the corner that the sign-off times, hold is
# padded only at the ends that miss the margin. A router whose repair keeps
# slack in hand at ends that meet it is told otherwise by a hook.
set routed_hold_options {}
if {[info exists ::env(ROUTED_HOLD_TCL)]} {
    source $::env(ROUTED_HOLD_TCL)
}
if {$action eq "repair" && $corner eq "slow"} {
    # The timer gives no slew to a net that the constraints hold constant,
    # but the sign-off checks it. test_mode is held in both modes, so its
    # buffer tree is repaired with the case analysis lifted. In run trial-18
    # a clkbuf_1 there drove a buf_12 at 1.31 ns of slew at ss.
    set test_mode_level [dict get {func 0 shift 1} $mode]
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $routed_repair_margin -cap_margin $routed_repair_margin -case_ports
    set_case_analysis $test_mode_level [get_ports test_mode]
    repair_timing -setup -skip_pin_swap
} elseif {$action eq "repair"} {
    set_dont_use $hold_blocked_cells
    repair_timing -hold -hold_margin $routed_hold_margin {*}$routed_hold_options
    unset_dont_use $hold_blocked_cells
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/${output}_drc.rpt -verbose 1

# TRUNK
# Under the trunk hold the other trunk nets kept their wires, and the ones
# that this step routed again are repaired as in the route stage.
if {$trunk_hold} {
    repair_trunk_tapers
}

# SAVE
global_connect
check_supplies
save_stage $output

# REPORT
# Slacks on the wires extracted before the repair, and after it.
extract_corners $layout_dir/$output $corner
read_spef $layout_dir/${output}_$corner.spef
set after [list [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_check_slack]]
set channel [open $layout_dir/$output.rpt w]
foreach label {before after} figures [list $before $after] {
    puts $channel [format "%s, %s at %s: setup %.3f ns, hold %.3f ns, slew slack %.3f ns" \
        $label $mode $corner {*}$figures]
}
if {$action eq "balance"} {
    puts $channel $balance_summary
}
close $channel
puts [read [open $layout_dir/$output.rpt]]
