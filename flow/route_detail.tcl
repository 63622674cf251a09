source flow/settings.tcl
source flow/common.tcl
set trunk_procs_only 1
source flow/check_trunk.tcl
source flow/route_steps.tcl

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
# Trunk wires that the router tapered near crowded pins are routed again on
# their own.
repair_trunk_tapers

# CHECKS
set violations [router_violations $layout_dir/route_drc.rpt]
set antennas [check_antennas]
set trunk_faults [count_trunk_faults]

# SAVE
# The database is written before extraction, which drops the router's
# patches.
global_connect
check_supplies
save_stage route

# REPORTS
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_master} {
        incr cells
    }
}
write_routed_report route $violations $antennas [list "trunk pieces short of the rule: $trunk_faults" \
    "standard cells $cells, taps excluded"]
