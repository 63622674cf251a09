source flow/settings.tcl
source flow/common.tcl

# READ
read_db $layout_dir/route.odb
set_thread_count $threads
read_corners
read_both_modes
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

# FILL
# Fill cells carry the rails alone, so they can't break spacing to the
# routed wires.
filler_placement $fill_cells
global_connect
check_supplies
check_macros
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# CHECKS
tee -variable drc_log [list detailed_route -check_only -output_drc $layout_dir/final_drc.rpt]
if {![regexp {Number of violations = (\d+)} $drc_log -> violations]} {
    fail "the router's check gave no count of violations"
}
if {$violations > 0} {
    fail "$violations router violations, listed in $layout_dir/final_drc.rpt"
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

# SAVE
# The database is written before extraction, which drops the router's
# patches. Taps and fill are left out of the netlist.
save_stage final
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $layout_dir/final.v

# REPORTS
extract_both_corners final
set report $layout_dir/final.rpt
set channel [open $report w]
write_timing_summary $channel
puts $channel "router violations: $violations"
puts $channel "antenna violations: $antennas"
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macros
    } elseif {$master eq $tap_master} {
        dict incr counts taps
    } elseif {$master in $fill_cells} {
        dict incr counts fill
    } else {
        dict incr counts cells
    }
}
puts $channel [format "standard cells %d, taps %d, fill %d, macros %d" \
    [dict get $counts cells] [dict get $counts taps] [dict get $counts fill] [dict get $counts macros]]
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
tee -file $layout_dir/final_paths.rpt {report_checks -path_delay min_max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout}}
