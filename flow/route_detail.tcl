source flow/settings.tcl
source flow/common.tcl
set trunk_procs_only 1
source flow/check_trunk.tcl

# READ
read_db $layout_dir/grt.odb
set_thread_count $threads
read_corners
read_both_modes
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

# DETAILED ROUTE
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/route_drc.rpt -verbose 1

# ANTENNAS
# The router cures antenna violations with jumpers and diodes. A long wire
# that runs beside a macro to one of its pins can be left over, because no
# jumper fits there and diodes add too little for the pin's small gate. Such
# a pin gets a buffer of its own just outside the macro's halo, whose larger
# gate then takes the long wire.
set leftover {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [ant::check_net_violation [$net getName]]} {
            lappend leftover $iterm
        }
    }
}
puts "antenna violations left at macro pins: [llength $leftover]"
if {[llength $leftover] > 0} {
    global_route -start_incremental
    set gap [dbu [expr {$macro_halo + 1.0}]]
    foreach iterm $leftover {
        set macro [[$iterm getInst] getBBox]
        set pin [$iterm getBBox]
        set x [$pin xCenter]
        set y [$pin yCenter]
        if {[$pin xMax] >= [$macro xMax]} {
            set x [expr {[$macro xMax] + $gap}]
        } elseif {[$pin xMin] <= [$macro xMin]} {
            set x [expr {[$macro xMin] - $gap}]
        } elseif {[$pin yMax] >= [$macro yMax]} {
            set y [expr {[$macro yMax] + $gap}]
        } else {
            set y [expr {[$macro yMin] - $gap}]
        }
        odb::dbWire_destroy [[$iterm getNet] getWire]
        set pin_name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $pin_name] \
            -location [list [microns $x] [microns $y]] -buffer_name antenna_buffer -net_name antenna_net
    }
    set_placement_padding -masters $padded_masters -left 1 -right 1
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $layout_dir/route_drc.rpt -verbose 1
}

# SLEW ON ROUTED WIRES
# Some nets come out of detailed routing slower than their global routes
# promised, mostly at macro pins. They are repaired once more on extracted
# wires.
extract_both_corners route_pre
global_route -start_incremental
repair_design -slew_margin $extracted_repair_margin -cap_margin $extracted_repair_margin -case_ports

# POWER RECOVERY ON ROUTED WIRES
# The recovery on global routes is taken back where it saves too little
# area for its slack, and the slew repair above then sizes up the cells it
# left small. Cells off the late paths are sized down once more here.
repair_timing -recover_power $recover_power_percent -skip_pin_swap
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/route_drc.rpt -verbose 1

# TRUNK REPAIR
# Where pins crowd, the router tapers some trunk wires to the least width
# well away from the pins. Those nets are routed again on their own, with
# the rest of the design in place, which gives them room for the rule.
for {set round 1} {$round <= $trunk_reroute_rounds} {incr round} {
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
        -output_drc $layout_dir/route_drc.rpt -verbose 1 \
        -first_nets [lmap net $tapered {$net getName}]
}

# CHECKS
tee -variable drc_log [list detailed_route -check_only -output_drc $layout_dir/route_drc.rpt]
if {![regexp {Number of violations = (\d+)} $drc_log -> violations]} {
    fail "the router's check gave no count of violations"
}
set antennas [check_antennas]
set trunk_faults 0
foreach net [trunk_nets] {
    incr trunk_faults [llength [lindex [trunk_coverage $net] 2]]
}

# SAVE
# The database is written before extraction, which drops the router's
# patches.
global_connect
check_supplies
save_stage route

# REPORTS
extract_both_corners route
set report $layout_dir/route.rpt
set channel [open $report w]
write_timing_summary $channel
puts $channel "router violations: $violations"
puts $channel "antenna violations: $antennas"
puts $channel "trunk pieces short of the rule: $trunk_faults"
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_master} {
        incr cells
    }
}
puts $channel "standard cells $cells, taps excluded"
close $channel
foreach command {
    {report_clock_latency -corner slow -digits 3}
    {report_clock_latency -corner fast -digits 3}
    {report_clock_skew -corner slow -digits 3}
    {report_clock_skew -corner fast -hold -digits 3}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    report_design_area
} {
    tee -append -file $report $command
}
