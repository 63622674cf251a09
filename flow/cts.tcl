source flow/settings.tcl
source flow/common.tcl
set trunk_procs_only 1
source flow/check_trunk.tcl

# The buffers, inverters, clock gates and the clock mux of the clock network.
proc clock_cells {} {
    set cells {}
    foreach net [clock_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [passes_clock $iterm]} {
                dict set cells [$iterm getInst] 1
            }
        }
    }
    return [dict keys $cells]
}

# READ
read_db $layout_dir/place.odb
set_thread_count $threads
read_corners
set_mode func
read_checked_sdc $func_sdc
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [concat $clock_buffers $hold_cells]
set_routing_layers -signal $signal_layers -clock $trunk_layers

# PORTS
# A port whose net also reaches logic gets a buffer of its own, so that the
# logic neither drives the outside load nor takes the outside edge.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [is_repeater $master] || [is_flop $master] || [is_scan_flop $master]} {
            continue
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
                -buffer_name port_buffer -net_name port_net
        } else {
            insert_buffer -buffer_cell $port_buffer -net [$net getName] \
                -buffer_name port_buffer -net_name port_net
        }
        puts "port [$bterm getName] buffered"
        break
    }
}

# BAND
# The tree is built in the band between the macro rows, so that the root
# leaves the pin on met4 up the clock channel. Blockages over the strips
# outside the band keep the tree's buffers out while it is built. The clock
# mux, which placement left beside the pins, is moved up to the foot of
# the band above the clock pin, where the ring clock's tree starts.
set core [$block getCoreArea]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] < [$core yCenter]} {
            set band_low [expr {max($band_low, [$box yMax] + [dbu $macro_halo])}]
        } else {
            set band_high [expr {min($band_high, [$box yMin] - [dbu $macro_halo])}]
        }
    }
}
set blockages [list \
    [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_low] \
    [odb::dbBlockage_create $block [$core xMin] $band_high [$core xMax] [$core yMax]]]

set clock_pin [[$block findBTerm [lindex $clock_ports 0]] getBBox]
foreach inst [clock_cells] {
    if {[regexp {__mux2_} [[$inst getMaster] getName]]} {
        $inst setLocation [$clock_pin xCenter] $band_low
        puts [format "clock mux %s moved to %.2f %.2f" [$inst getName] \
            [microns [$clock_pin xCenter]] [microns $band_low]]
    }
}

# TREE
# The skew limit keeps the tree balanced, because the port budgets count
# from the mean arrival and leave no room for skew spent on paths.
set_placement_padding -masters $padded_masters -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none \
    -distance_between_buffers $clock_buffer_distance
report_cts
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# The tree builder may leave a clock of a few registers without a tree,
# which the sign-off fails. Every port, clock gate and the clock mux must
# drive buffers alone.
foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {($driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]) && ![is_trunk $net]} {
        fail "[$net getName] drives registers with no clock buffer between"
    }
}

# TRUNK RULE
set layer_range [string map {- :} $trunk_layers]
create_ndr -name $trunk_rule -width [list $layer_range "*$trunk_width_factor"]
set trunks [trunk_nets]
foreach net $trunks {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}
set trunk_net_names [lmap net $trunks {$net getName}]
puts "trunk rule $trunk_rule on [llength $trunks] nets"

# set_routing_layers -clock should keep these nets on the trunk layers. A
# router that needs a command of its own for that gets it from a hook.
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
    source $::env(TRUNK_ROUTING_TCL)
}

# The repairs below leave the tree's cells as they are, so that its balance
# holds: they would resize the clock gates and move buffers.
set_dont_touch [get_cells [lmap inst [clock_cells] {$inst getName}]]

# CONSTRAINTS AFTER THE TREE
# The port delays are read again against the mean arrival of the tree, and
# the shift mode joins with scenes of its own.
read_both_modes

# REPAIR
# test_mode is held by case analysis and needs -case_ports to be buffered at
# all. Setup repair swaps no pins and rebuilds no logic, so that the netlist
# keeps the form that the equivalence check proved, and it removes no
# buffers: to func timing the scan_en tree and some port buffers look idle.
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin -case_ports
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement -max_displacement $max_displacement
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# REPORTS
estimate_parasitics -placement
set report $layout_dir/cts.rpt
set channel [open $report w]
write_timing_summary $channel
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
check_macros
save_stage cts
