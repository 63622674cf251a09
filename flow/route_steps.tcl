# ROUTED DESIGN STEPS
# The steps that the detailed route (flow/route_detail.tcl), the finish
# (flow/finish.tcl) and the ECO (flow/eco_ring_out.tcl) share. The trunk
# procs need those of flow/check_trunk.tcl, which the scripts that call
# them source with trunk_procs_only set.

# TRUNK REPAIR
# Where pins crowd, the router tapers some trunk wires to the least width
# well away from the pins. Those nets are routed again on their own, with
# the rest of the design in place, which gives them room for the rule, in
# at most trunk_reroute_rounds rounds.
#
# Where the outline holds its trunk (trunk_hold, both outlines),
# every trunk net that keeps the rule is held by FIXED wires while the
# tapered ones are routed again, so that the router can't move it out of
# the way and taper it in turn. Without that hold the count of tapered nets
# wandered between 1 and 15 from round to round (run record of trial-13).
proc repair_trunk_tapers {} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    set last {}
    set widen 0
    for {set round 1} {$round <= $::trunk_reroute_rounds} {incr round} {
        set tapered {}
        set pieces {}
        foreach net [trunk_nets] {
            set faults [lindex [trunk_coverage $net] 2]
            if {[llength $faults] > 0} {
                lappend tapered $net
                lappend pieces {*}$faults
            }
        }
        set names [lmap net $tapered {$net getName}]
        puts "trunk repair round $round: [llength $tapered] nets short of the rule $names"
        if {[llength $tapered] == 0} {
            break
        }
        set routed $tapered
        if {$::trunk_hold} {
            hold_trunk 1
            # A round that leaves the same nets short as the one before
            # would repeat itself, since the held wires around them stay.
            # The held trunk nets beside the short pieces are then routed
            # again with them, the reach growing with each such round.
            if {$names eq $last} {
                incr widen
            } else {
                set widen 0
            }
            if {$widen > 0} {
                set neighbours [trunk_neighbours $pieces [expr {$widen * $::trunk_neighbour_reach}] $tapered]
                puts "trunk repair round $round: [llength $neighbours] held trunk nets within\
                    [expr {$widen * $::trunk_neighbour_reach}] um routed again too\
                    [lmap net $neighbours {$net getName}]"
                lappend routed {*}$neighbours
            }
        }
        set last $names
        global_route -start_incremental
        foreach net $routed {
            release_wire $net
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $::layout_dir/route_drc.rpt -verbose 1 \
            -first_nets [lmap net $routed {$net getName}]
    }
    if {$::trunk_hold} {
        hold_trunk 1
    }
}

# The trunk nets, other than those in skip, with a wire piece within reach
# um of one of the short pieces (the lines of trunk_coverage).
proc trunk_neighbours {pieces reach skip} {
    set boxes {}
    set margin [dbu $reach]
    foreach piece $pieces {
        if {![regexp {from \(([-0-9.]+) ([-0-9.]+)\) to \(([-0-9.]+) ([-0-9.]+)\)} $piece -> x1 y1 x2 y2]} {
            fail "trunk piece not understood: $piece"
        }
        lappend boxes [list [expr {[dbu [expr {min($x1, $x2)}]] - $margin}] [expr {[dbu [expr {min($y1, $y2)}]] - $margin}] \
                            [expr {[dbu [expr {max($x1, $x2)}]] + $margin}] [expr {[dbu [expr {max($y1, $y2)}]] + $margin}]]
    }
    set found {}
    foreach net [trunk_nets] {
        if {$net in $skip} {
            continue
        }
        foreach segment [wire_segments $net] {
            lassign $segment layer width x1 y1 x2 y2
            set near 0
            foreach box $boxes {
                lassign $box left bottom right top
                if {max($x1, $x2) >= $left && min($x1, $x2) <= $right && max($y1, $y2) >= $bottom && min($y1, $y2) <= $top} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

# TRUNK HOLD
# With 1, the wires of every trunk net become FIXED, which the router
# leaves as they are when it routes other nets; with 0 they are ROUTED
# again. The router counts no fault on a fixed wire, so the final checks
# run with the hold released.
proc hold_trunk {hold} {
    set type [expr {$hold ? "FIXED" : "ROUTED"}]
    set count 0
    foreach net [trunk_nets] {
        if {[$net getWire] ne "NULL"} {
            $net setWireType $type
            incr count
        }
    }
    puts "trunk hold: $count trunk nets with $type wires"
}

# A net's wire is removed to be routed again. Under the trunk hold its
# wire type goes back to ROUTED first, since the router leaves a FIXED net
# as it is.
proc release_wire {net} {
    if {$::trunk_hold} {
        $net setWireType ROUTED
    }
    odb::dbWire_destroy [$net getWire]
}

# The trunk pieces short of the rule, over all trunk nets.
proc count_trunk_faults {} {
    set faults 0
    foreach net [trunk_nets] {
        incr faults [llength [lindex [trunk_coverage $net] 2]]
    }
    return $faults
}

# ROUTER CHECK
# The router's own check of the routed design, listed in drc_report, and
# its count of violations.
proc router_violations {drc_report} {
    tee -variable drc_log [list detailed_route -check_only -output_drc $drc_report]
    if {![regexp {Number of violations = (\d+)} $drc_log -> violations]} {
        fail "the router's check gave no count of violations"
    }
    return $violations
}

# FINAL CHECKS
# The finished design's supplies, macros and placement, then the router's
# check, the antennas and the power grid, each of which must be clean.
# Returns {router_violations antenna_violations}.
proc check_final {} {
    global_connect
    check_supplies
    check_macros
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }
    set violations [router_violations $::layout_dir/final_drc.rpt]
    if {$violations > 0} {
        fail "$violations router violations, listed in $::layout_dir/final_drc.rpt"
    }
    set antennas [check_antennas]
    if {$antennas > 0} {
        fail "$antennas antenna violations"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "check_power_grid -net $net: $message"
        }
    }
    return [list $violations $antennas]
}

# FINAL SAVE
# The database and its netlist, taps and fill left out of the netlist.
proc save_final {} {
    save_stage final
    write_verilog -remove_cells [concat [list $::tap_master] $::fill_cells] $::layout_dir/final.v
}

# REPORTS
# Every cell of the finished design by kind.
proc cell_counts {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            dict incr counts macros
        } elseif {$master eq $::tap_master} {
            dict incr counts taps
        } elseif {$master in $::fill_cells} {
            dict incr counts fill
        } else {
            dict incr counts cells
        }
    }
    return [format "standard cells %d, taps %d, fill %d, macros %d" \
        [dict get $counts cells] [dict get $counts taps] [dict get $counts fill] [dict get $counts macros]]
}

# NAME.rpt of a routed stage, timed on its extracted wires: the timing
# summary, the router's and the antenna violations and the stage's own
# lines, then the output of each report command.
proc write_routed_report {name violations antennas lines {commands {
    {report_clock_latency -corner slow -digits 3}
    {report_clock_latency -corner fast -digits 3}
    {report_clock_skew -corner slow -digits 3}
    {report_clock_skew -corner fast -hold -digits 3}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    report_design_area
}}} {
    extract_both_corners $name
    set report $::layout_dir/$name.rpt
    set channel [open $report w]
    write_timing_summary $channel
    puts $channel "router violations: $violations"
    puts $channel "antenna violations: $antennas"
    foreach line $lines {
        puts $channel $line
    }
    close $channel
    foreach command $commands {
        tee -append -file $report $command
    }
}

# The worst paths of the finished design in full.
proc write_final_paths {} {
    tee -file $::layout_dir/final_paths.rpt {report_checks -path_delay min_max -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout}}
}
