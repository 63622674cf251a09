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
proc repair_trunk_tapers {} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    for {set round 1} {$round <= $::trunk_reroute_rounds} {incr round} {
        set tapered {}
        foreach net [trunk_nets] {
            if {[llength [lindex [trunk_coverage $net] 2]] > 0} {
                lappend tapered $net
            }
        }
        puts "trunk repair round $round: [llength $tapered] nets short of the rule\
            [lmap net $tapered {$net getName}]"
        if {[llength $tapered] == 0} {
            break
        }
        global_route -start_incremental
        foreach net $tapered {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $::layout_dir/route_drc.rpt -verbose 1 \
            -first_nets [lmap net $tapered {$net getName}]
    }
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
