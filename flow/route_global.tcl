source flow/settings.tcl
source flow/common.tcl

# READ
read_db $layout_dir/cts.odb
set_thread_count $threads
read_corners
read_both_modes
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

# GLOBAL ROUTE
# The router stops with an error where it leaves overflow.
set congestion $layout_dir/congestion.rpt
tee -variable route_log [list global_route -congestion_report_file $congestion -verbose]
puts -nonewline $route_log

# REPAIR ON GLOBAL ROUTES
# The routes round the macros make some nets longer than placement
# estimated, test_mode among them. The sign-off reads the slow corner with
# the kit's largest wire values, so the margins are wider here. The chains
# of inverters behind tie cells carry no edge that timing sees, so only the
# length limit keeps their slew down.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin -case_ports \
    -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap -skip_buffer_removal

# POWER RECOVERY
# Setup has some 1.8 ns to spare at the slow corner. Cells off the late
# paths are sized down for area and power, with their pins and logic kept
# for the equivalence proof. Hold is repaired after it.
repair_timing -recover_power $recover_power_percent -skip_pin_swap

# Hold as at the clock tree: left to the routed repair where the outline
# has one.
if {!$routed_repair} {
    set_dont_use $hold_blocked_cells
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use $hold_blocked_cells
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement -max_displacement $max_displacement
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
global_route -end_incremental -congestion_report_file $congestion

# ANTENNAS
# The margin leaves room for the wires that detailed routing adds.
repair_antennas $diode_master -ratio_margin $antenna_margin
set antennas [check_antennas]

# REPORTS
estimate_parasitics -global_routing
set report $layout_dir/grt.rpt
set channel [open $report w]
write_timing_summary $channel
puts $channel "antenna violations on global routes: $antennas"
foreach line [split $route_log \n] {
    if {[regexp {^(Layer|Total|li1|met[0-9])\s} $line]} {
        puts $channel $line
    }
}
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

global_connect
check_supplies
save_stage grt
