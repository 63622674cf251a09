source flow/settings.tcl
source flow/common.tcl

load_stage stitch
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# REPAIR
# Slew and capacitance limits come from the constraints and the library.
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# LEGALIZE
# A tie cell that abuts some cells breaks npc.2, so it keeps a site free on
# both sides.
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement -max_displacement $max_displacement
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# SPARES
# Spare clusters go into free sites after legalization, so that the logic
# and the clock sinks stay where they would be without them.
source flow/spares.tcl

# REPORTS
estimate_parasitics -placement
set report $layout_dir/place.rpt
set paths $layout_dir/place_paths.rpt
file delete -force $report $paths
foreach command {
    {report_worst_slack -max -digits 3}
    {report_tns -max -digits 3}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    report_design_area
} {
    tee -append -file $report $command
}
tee -file $paths {report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {fanout cap slew}}

set cells 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_master} {
        incr taps
    } elseif {![$master isBlock]} {
        incr cells
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set channel [open $report a]
puts $channel "standard cells $cells, taps $taps"
puts $channel [format "die %.2f x %.2f um, core %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] \
    [microns [$core dx]] [microns [$core dy]]]
close $channel

# CHECKS
global_connect
check_supplies
check_macros
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid -net $net: $message"
    }
}

save_stage place
write_verilog -remove_cells [list $tap_master] $layout_dir/place.v
