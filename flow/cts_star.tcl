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

# CLOCK CELLS
# The clock gates and the clock mux are found from the clock ports.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc is_gate {inst} {
    return [regexp {__s?dlclkp_} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_list {iterms} {
    return [get_pins [lmap iterm $iterms {string map {[ \\[ ] \\]} [pin_name $iterm]}]]
}

proc place_at {point} {
    return [list [microns [lindex $point 0]] [microns [lindex $point 1]]]
}

set clk_net [[$block findBTerm clk] getNet]
set ring_clk_net [[$block findBTerm ring_clk] getNet]
set gates {}
set ring_mux NULL
foreach iterm [loads $clk_net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
        lappend gates $inst
    } elseif {[regexp {__mux2_} [[$inst getMaster] getName]]} {
        set ring_mux $inst
    }
}
if {$ring_mux eq "NULL" || [llength $gates] == 0} {
    fail "the clock mux or the clock gates were not found on [$clk_net getName]"
}
puts "clock gates [lmap inst $gates {$inst getName}], mux [$ring_mux getName]"

# BAND
# The trees below the taps are built in the band between the macro rows.
# The hub, where the branches start, is at its foot above the clock pin.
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

set clock_pin [[$block findBTerm clk] getBBox]
set hub [list [$clock_pin xCenter] [expr {$band_low + [dbu $clock_root_inset]}]]
set reach [dbu $clock_branch_reach]

# DOMAINS
# Each gate and the mux stand at the centre of their registers. The free
# registers and the SRAM clock pins get a tap for each group of neighbours,
# and the builder balances the SRAMs with the registers of their group.
set tree_nets {}
set domains {}
foreach inst [concat $gates [list $ring_mux]] {
    $inst setLocation {*}[centroid [loads [output_net $inst]]]
    lappend tree_nets [output_net $inst]
    lappend domains $inst
}
set free_loads {}
foreach iterm [loads $clk_net] {
    if {[$iterm getInst] ni $domains} {
        lappend free_loads $iterm
    }
}
set free_taps {}
set part 0
foreach group [merge_small [group_loads $free_loads $clock_group_gap]] {
    set tap [insert_buffer -buffer_cell $clock_tap_buffer -load_pins [pin_list $group] \
        -location [place_at [centroid $group]] -buffer_name clock_tap_free_$part -net_name clock_tap_free_$part]
    lappend tree_nets [output_net $tap]
    lappend domains $tap
    lappend free_taps $tap
    puts [format "tap %s for %d loads at %.0f %.0f" [$tap getName] [llength $group] {*}[place_at [centroid $group]]]
    incr part
}

# TRUNK
# The root buffer stands at the foot of the clock channel, right above the
# pin, and drives the trunk up the channel to the hub at the foot of the
# band. A branch buffer next to the hub drives each gate, the mux and each
# group of taps closer than clock_branch_gap. Each branch buffer stands
# clock_branch_offset out from the hub towards its loads, so that the
# double-width branches leave the hub from different places. A branch
# longer than its reach gets a relay halfway.
set root_point [list [$clock_pin xCenter] [expr {[$core yMin] + [dbu $clock_root_inset]}]]
set root [insert_buffer -buffer_cell $clock_root_buffer -net [$clk_net getName] \
    -location [place_at $root_point] -buffer_name clock_root -net_name clock_trunk]
set feeds {}
foreach inst [concat $gates [list $ring_mux]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq [output_net $root]} {
            lappend feeds [list $iterm]
        }
    }
}
lappend feeds {*}[group_loads [lmap tap $free_taps {$tap findITerm A}] $clock_branch_gap]
set feed_buffers {}
foreach pins $feeds {
    set point [centroid $pins]
    set far [distance $hub $point]
    if {$far > $reach} {
        set point [list [expr {([lindex $hub 0] + [lindex $point 0]) / 2}] [expr {([lindex $hub 1] + [lindex $point 1]) / 2}]]
        set relay [insert_buffer -buffer_cell $clock_branch_buffer -load_pins [pin_list $pins] \
            -location [place_at $point] -buffer_name clock_relay -net_name clock_relay]
        set pins [list [$relay findITerm A]]
        lappend feed_buffers [$relay getName]
    }
    set share [expr {min(1.0, [dbu $clock_branch_offset] / double(max($far, 1)))}]
    set start [list [expr {round([lindex $hub 0] + $share * ([lindex $point 0] - [lindex $hub 0]))}] \
                    [expr {round([lindex $hub 1] + $share * ([lindex $point 1] - [lindex $hub 1]))}]]
    set branch [insert_buffer -buffer_cell $clock_branch_buffer -load_pins [pin_list $pins] \
        -location [place_at $start] -buffer_name clock_branch -net_name clock_branch]
    lappend feed_buffers [$branch getName]
    puts [format "branch %s drives %s, %.0f um away" [$branch getName] [lmap pin $pins {pin_name $pin}] [microns $far]]
}

# RING CLOCK
# In operation ring_clk reaches the mux from a root of its own at its pin.
set ring_pin [[$block findBTerm ring_clk] getBBox]
set ring_root [insert_buffer -buffer_cell $clock_root_buffer -net [$ring_clk_net getName] \
    -location [place_at [list [$ring_pin xCenter] [lindex $root_point 1]]] \
    -buffer_name ring_clock_root -net_name ring_clock_trunk]
set root_locations [list $root [$root getLocation] $ring_root [$ring_root getLocation]]
puts "trees below [llength $tree_nets] taps"

# BAND BLOCKAGES
# The builder moves cells out of blockages, so they are set only now.
set blockages [list \
    [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_low] \
    [odb::dbBlockage_create $block [$core xMin] $band_high [$core xMax] [$core yMax]]]

# TREES
# The builder adds the levels below each gate, the mux and each free tap.
# The skew limit keeps each tree balanced within itself.
# A router whose builder needs options of its own gets them from a hook.
set tree_options {}
if {[info exists ::env(TREE_OPTIONS_TCL)]} {
    source $::env(TREE_OPTIONS_TCL)
}
set_placement_padding -masters $padded_masters -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none \
    -distance_between_buffers $clock_buffer_distance {*}$tree_options
report_cts
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# The builder moves every cell out of the blockages, the two roots too,
# which belong at the foot of the clock channel.
foreach {inst location} $root_locations {
    $inst setLocation {*}$location
}

# CONSTRAINTS AFTER THE TREE
# The port delays are read again against the mean arrival of the tree, and
# the shift mode joins with scenes of its own.
read_both_modes

# BALANCE
# The trees below the roots differ in depth, so each root's registers would
# arrive at their own time. The buffer that feeds a root (its branch or its
# relay) is made one size smaller at a time while the root's registers
# arrive more than clock_balance_tolerance ahead of the latest root's and
# the clock slew limit, less the repair margin, still holds. The arrivals
# are those of the shift mode at the slow corner, where clk reaches the
# ring segment too.
proc register_pins {net} {
    set pins {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[passes_clock $iterm]} {
            lappend pins {*}[register_pins [output_net $inst]]
        } elseif {![[$inst getMaster] isBlock]} {
            lappend pins [pin_name $iterm]
        }
    }
    return $pins
}

proc arrival {pin} {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin]]
    with_output_to_variable text {report_arrival -scene shift_slow -digits 4 $pin}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        fail "no arrival of clk at [get_full_name $pin]"
    }
    return $late
}

proc root_arrival {root} {
    set pins [dict get $::samples $root]
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins {arrival $pin}]] / [llength $pins]}]
}

# The cells that may be resized for a root: a free tap itself, then the
# relay and the branch above it.
proc feed_chain {root} {
    set chain {}
    if {[[$root getMaster] getName] in $::clock_feed_sizes} {
        lappend chain [$root getName]
    }
    set inst $root
    while {1} {
        set driver NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [passes_clock $iterm]} {
                set driver [[$iterm getNet] getFirstOutput]
            }
        }
        if {$driver eq "NULL" || [[$driver getInst] getName] ni $::feed_buffers} {
            return $chain
        }
        set inst [$driver getInst]
        lappend chain [$inst getName]
    }
}

proc feed_slew_ok {feed} {
    set limit [expr {$::clock_max_transition * (1.0 - $::repair_margin / 100.0)}]
    foreach iterm [loads [output_net $feed]] {
        if {[get_property [get_pins [string map {[ \\[ ] \\]} [pin_name $iterm]]] slew_max] > $limit} {
            return 0
        }
    }
    return 1
}

set balanced_roots [concat $gates [list $ring_mux] $free_taps]
set samples [dict create]
foreach root $balanced_roots {
    set pins [register_pins [output_net $root]]
    set step [expr {max(1, [llength $pins] / $clock_balance_samples)}]
    set sampled {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sampled [lindex $pins $index]
    }
    dict set samples $root $sampled
}
estimate_parasitics -placement
set finished {}
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set latest [tcl::mathfunc::max {*}[lmap root $balanced_roots {root_arrival $root}]]
    set changed 0
    foreach root $balanced_roots {
        set arrival [root_arrival $root]
        if {$latest - $arrival <= $clock_balance_tolerance} {
            continue
        }
        foreach name [feed_chain $root] {
            if {$name ni $finished} {
                break
            }
        }
        if {$name in $finished} {
            continue
        }
        set feed [$block findInst $name]
        set master [[$feed getMaster] getName]
        set index [lsearch -exact $clock_feed_sizes $master]
        if {$index < 0 || $index == [llength $clock_feed_sizes] - 1} {
            lappend finished $name
            continue
        }
        set smaller [lindex $clock_feed_sizes [expr {$index + 1}]]
        replace_cell $name $smaller
        estimate_parasitics -placement
        set later [root_arrival $root]
        if {![feed_slew_ok $feed] || $later > $latest + $clock_balance_tolerance / 2} {
            replace_cell $name $master
            estimate_parasitics -placement
            lappend finished $name
            continue
        }
        puts [format "balance round %d: %s to %s, %s from %.3f ns to %.3f ns, latest %.3f ns" $round \
            $name [string map [list $cell_prefix {}] $smaller] [$root getName] $arrival $later $latest]
        incr changed
    }
    if {$changed == 0} {
        break
    }
}
foreach root $balanced_roots {
    puts [format "root %s: registers at %.3f ns" [$root getName] [root_arrival $root]]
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

# The repairs below leave the tree's cells and nets as they are, so that its
# balance holds: they would resize the clock gates, move buffers and cut
# long trunk wires with buffers of their own.
set_dont_touch [get_cells [lmap inst [clock_cells] {$inst getName}]]
set_dont_touch [get_nets [lmap net [clock_nets] {$net getName}]]


# REPAIR
# test_mode is held by case analysis and needs -case_ports to be buffered at
# all. Setup repair swaps no pins and rebuilds no logic, so that the netlist
# keeps the form that the equivalence check proved, and it removes no
# buffers: to func timing the scan_en tree and some port buffers look idle.
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin -case_ports
repair_timing -setup -skip_pin_swap -skip_buffer_removal
set_dont_use $hold_blocked_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $hold_blocked_cells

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
