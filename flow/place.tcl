source flow/settings.tcl
source flow/common.tcl

load_stage scan_swap
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# scan_en is held at 0 and gets its own tree once the chains are stitched,
# so timing-driven repair must not spend buffers on it.
set scan_enable [get_nets -of_objects [get_ports $scan_enable_port]]
set_dont_touch $scan_enable
global_placement -timing_driven -density $place_density -random_seed $place_seed

unset_dont_touch $scan_enable

# REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

global_connect
check_supplies
check_macros
save_stage global
