source flow/settings.tcl
source flow/common.tcl
set trunk_procs_only 1
source flow/check_trunk.tcl
source flow/route_steps.tcl

# READ
# Where the outline repairs its routed design, the repaired database is
# finished.
read_db $layout_dir/[expr {$routed_repair ? "repaired" : "route"}].odb
set_thread_count $threads
read_corners
read_both_modes
source $platform_dir/setRC.tcl

# FILL
# Fill cells carry the rails alone, so they can't break spacing to the
# routed wires.
filler_placement $fill_cells

# CHECKS
# The trunk hold is released, so that the router's check counts faults on
# the trunk wires too and the finished design has no FIXED signal wire.
if {$trunk_hold} {
    hold_trunk 0
}
lassign [check_final] violations antennas

# SAVE
# The database is written before extraction, which drops the router's
# patches. Taps and fill are left out of the netlist.
save_final

# REPORTS
write_routed_report final $violations $antennas [list [cell_counts]]
write_final_paths
