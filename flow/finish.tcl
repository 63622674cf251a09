source flow/settings.tcl
source flow/common.tcl
source flow/route_steps.tcl

# READ
read_db $layout_dir/route.odb
set_thread_count $threads
read_corners
read_both_modes
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ROUTED REPAIR
# In the compact outline the trunk repair reroutes clock nets after the
# last repair on routed wires, which left a shift path and a reset removal
# short of hold and a few slews over the limit. They are repaired on
# extracted wires with every placed cell locked, so that only the new and
# resized cells move, and the touched nets are routed again.
if {$routed_repair} {
    extract_both_corners repair
    set_dont_use $dont_use_cells
    unset_dont_use $hold_cells
    set_routing_layers -signal $signal_layers -clock $trunk_layers
    lassign [split $signal_layers -] bottom_layer top_layer
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    repair_design -slew_margin $extracted_repair_margin -cap_margin $extracted_repair_margin -case_ports
    set_dont_use $hold_blocked_cells
    repair_timing -hold -hold_margin $routed_hold_margin
    unset_dont_use $hold_blocked_cells
    set_placement_padding -masters $padded_masters -left 1 -right 1
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $layout_dir/repair_drc.rpt -verbose 1
}

# FILL
# Fill cells carry the rails alone, so they can't break spacing to the
# routed wires.
filler_placement $fill_cells

# CHECKS
lassign [check_final] violations antennas

# SAVE
# The database is written before extraction, which drops the router's
# patches. Taps and fill are left out of the netlist.
save_final

# REPORTS
write_routed_report final $violations $antennas [list [cell_counts]]
write_final_paths
