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
# logic neither drives the outside load nor takes the outside edge. So does
# an output that a gate drives, such as the ring output's test-mode mux.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set driver [$net getFirstOutput]
    if {[$bterm getIoType] eq "OUTPUT" && $driver ne "NULL" && [llength [$net getITerms]] == 1} {
        set master [[$driver getInst] getMaster]
        if {![is_repeater $master] && ![is_flop $master] && ![is_scan_flop $master]} {
            insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
                -buffer_name port_buffer -net_name port_net
            puts "port [$bterm getName] buffered from [[$driver getInst] getName]"
            continue
        }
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

# SRAM CLOCKS
# The SRAM clock pins leave the clock net while the builder balances the
# registers, and get a tree of their own afterwards. Balanced with the
# registers, the SRAMs at the row ends set the depth of the whole tree.
# Macros are no sinks of the mean arrival or of the register skew, and an
# SRAM clocked early costs only setup slack on its address and data paths,
# which have some 5 ns to spare.
set clk_net [[$block findBTerm [lindex $clock_ports 0]] getNet]
set macro_pins {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}

# TREE
# The skew limit keeps the tree balanced, because the port budgets count
# from the mean arrival and leave no room for skew spent on paths.
set_placement_padding -masters $padded_masters -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none \
    -distance_between_buffers $clock_buffer_distance -sink_clustering_size $clock_leaf_fanout
report_cts

# FORECAST
# From here on the estimates foretell the slow corner's extraction. On the
# plain estimates the trunk nets read 20 to 35% less capacitance than
# routed and extracted, and the branches of a tree balanced on them drifted
# up to 0.4 ns apart once routed (run trial-20). The tree itself is built on
# the plain estimates: on the forecast the builder adds levels, and the
# base's tree with 23 registers a leaf read 3.36 ns of mean arrival once
# routed (run trial-20).
set_extraction_rules_file [rc_rules max]
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# CLOCK MUX
# The builder sizes the clock mux for its estimate of the ring tree's first
# level. In the derivative it chose mux2_4 for two clkbuf_16 up to 383 um
# away, which read 0.77 ns of slew at ss on the routed wires (run
# trial-18), so the mux takes the largest size.
foreach inst [clock_cells] {
    if {[regexp {__mux2_[0-9]+$} [[$inst getMaster] getName]] &&
        [[$inst getMaster] getName] ne $clock_mux_cell} {
        $inst swapMaster [[ord::get_db] findMaster $clock_mux_cell]
        puts "clock mux [$inst getName] sized to $clock_mux_cell"
    }
}

# ROOTS AT THE PINS
# The builder puts the root buffer of each clock at the foot of the band,
# which leaves the wire up the clock channel to the outside driver of the
# pin. Each root moves down to the foot of the channel, right above its pin.
set core [$block getCoreArea]
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set point [list [[$bterm getBBox] xCenter] [expr {[$core yMin] + [dbu $clock_root_inset]}]]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [[$iterm getInst] getMaster]]} {
            [$iterm getInst] setLocation {*}$point
            puts "clock root [[$iterm getInst] getName] moved to the foot of the clock channel"
        }
    }
}
set root_point [list [$clock_pin xCenter] [expr {[$core yMin] + [dbu $clock_root_inset]}]]
set hub [list [$clock_pin xCenter] [expr {$band_low + [dbu $clock_root_inset]}]]

proc pin_list {iterms} {
    return [get_pins [lmap iterm $iterms {
        string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]]
}

proc place_at {point} {
    return [list [microns [lindex $point 0]] [microns [lindex $point 1]]]
}

# ROOT RELAYS
# Where the arrangement asks for them, a root at the foot of the channel
# that drives more than one cell drives only a relay at the hub, the foot
# of the band above its pin, and the relay takes the root's loads, as the
# SRAM tree's root drives its branches from there. Without it, in the
# derivative the halves of the clk root net each ran the channel's height
# and spread across the band, and the second read 0.307 pF and 0.482 ns of
# slew at its loads at ss, over the constraints' clock-path limit of 0.40
# ns (run trial-22). The rule on heavy clock nets below then splits the
# relay's net, beside the relay, where its forecast calls for it.
if {$clock_root_relay} {
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        foreach iterm [[$bterm getNet] getITerms] {
            set root [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_repeater [$root getMaster]]} {
                continue
            }
            set output [$root findITerm X]
            set net [$output getNet]
            if {$net eq "NULL"} {
                continue
            }
            set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
            if {[llength $loads] < 2} {
                continue
            }
            set relay [insert_buffer -buffer_cell $clock_root_buffer -load_pins [pin_list $loads] \
                -location [place_at $hub] -buffer_name clock_root_relay -net_name clock_root_relay]
            puts [format "clock root %s drives the relay %s at the hub for its %d loads" \
                [$root getName] [$relay getName] [llength $loads]]
        }
    }
}

# HEAVY CLOCK NETS
# Routed and extracted, the builder's long nets read about a third more
# capacitance than it estimated (the first net below the traceback gate:
# 0.22 pF estimated, 0.30 pF extracted, 0.50 ns of slew at the slow
# corner). A net above the leaves that the forecast puts over
# clock_net_load gets a second driver of the same cell beside the first,
# which takes half of the loads, cut along the longer side of their spread.
# Both halves keep their level in the tree.
estimate_parasitics -placement
foreach net [trunk_nets] {
    set load [get_property [get_nets [$net getName]] capacitance]
    set driver [$net getFirstOutput]
    if {$load <= $clock_net_load || $driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
        continue
    }
    set pins [lsearch -all -inline -not -exact [$net getITerms] $driver]
    set xs [lmap pin $pins {lindex [pin_point $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_point $pin] 1}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [pin_point $pin] $index]}]]
    set moved [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $entry 0}]
    set inst [$driver getInst]
    set second [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    $second setLocation {*}[$inst getLocation]
    $second setPlacementStatus PLACED
    set input_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            set input_net [$iterm getNet]
            [$second findITerm [[$iterm getMTerm] getName]] connect $input_net
        }
    }
    set new_net [odb::dbNet_create $block "[$net getName]_split"]
    $new_net setSigType CLOCK
    [$second findITerm X] connect $new_net
    foreach pin $moved {
        $pin disconnect
        $pin connect $new_net
    }
    puts [format "clock net %s at %.3f pF: %d of its loads moved to a second driver" \
        [$net getName] $load [llength $moved]]
}

# SRAM TREE
# A root of its own beside the tree's root drives a branch at the foot of
# the band for each pair of neighbouring SRAM clock pins. Each branch drives
# its pair's tap beside the pins, through a relay halfway where the tap is
# further away than one buffer can drive within the clock slew limit.
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
foreach iterm $macro_pins {
    $iterm connect $sram_net
}
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clock_root]
$sram_root setLocation {*}$root_point
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $clk_net
[$sram_root findITerm X] connect $sram_net
set part 0
foreach group [group_loads $macro_pins $clock_macro_gap] {
    set point [centroid $group]
    set tap [insert_buffer -buffer_cell $clock_root_buffer -load_pins [pin_list $group] \
        -location [place_at $point] -buffer_name sram_clock_tap_$part -net_name sram_clock_tap_$part]
    set pins [list [$tap findITerm A]]
    set far [distance $hub $point]
    if {$far > [dbu $clock_branch_reach]} {
        set middle [list [expr {([lindex $hub 0] + [lindex $point 0]) / 2}] [expr {([lindex $hub 1] + [lindex $point 1]) / 2}]]
        set relay [insert_buffer -buffer_cell $clock_root_buffer -load_pins [pin_list $pins] \
            -location [place_at $middle] -buffer_name sram_clock_relay -net_name sram_clock_relay]
        set pins [list [$relay findITerm A]]
    }
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [pin_list $pins] \
        -location [place_at $hub] -buffer_name sram_clock_branch -net_name sram_clock_branch
    puts [format "SRAM tap %s for %d pins, %.0f um from the hub" [$tap getName] [llength $group] [microns $far]]
    incr part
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
# holds: they would resize the clock gates and move buffers. They leave the
# nets of the SRAM tree too, whose long branches they would cut with buffers
# of their own.
set_dont_touch [get_cells [lmap inst [clock_cells] {$inst getName}]]
set sram_nets {}
foreach net [clock_nets] {
    if {[string match sram_clock* [$net getName]]} {
        lappend sram_nets [$net getName]
    }
}
set_dont_touch [get_nets $sram_nets]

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

# HOLD
# Where the outline repairs its routed design (the compact derivative),
# hold is left to that repair: it balances the tree first on extracted
# wires, and the cells that hold repair adds here pad for the skew of the
# estimated tree, which the routed tree does not keep (run trial-15c).
if {!$routed_repair} {
    set_dont_use $hold_blocked_cells
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use $hold_blocked_cells
}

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
