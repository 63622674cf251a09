source flow/settings.tcl
source flow/common.tcl

load_stage global
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$bterm getNet]
}

proc pin_clocks {inst pin} {
    return [lmap clock [get_property [get_pins "[$inst getName]/$pin"] clocks] {get_name $clock}]
}

# SCAN FLOPS
set flops {}
set falling {}
set idle_spares 0
foreach inst [$block getInsts] {
    if {[is_idle_spare $inst]} {
        incr idle_spares
        continue
    }
    if {[is_flop [$inst getMaster]]} {
        fail "[$inst getName] was not swapped for a scan flop"
    }
    if {[is_scan_flop [$inst getMaster]]} {
        lassign [center $inst] x y
        if {[$inst findITerm CLK_N] ne "NULL"} {
            lappend falling [list $inst $x $y]
        } else {
            lappend flops [list $inst $x $y]
        }
    }
}
set first_stages [sync_first_stages]
set core_flops [dict create]
set chain_clocks [dict create]
foreach flop $flops {
    set inst [lindex $flop 0]
    set clocks [pin_clocks $inst CLK]
    if {$clocks eq [list $scan_clock]} {
        dict set core_flops $inst 1
    }
    foreach clock $clocks {
        dict set chain_clocks $clock 1
    }
}
foreach flop $falling {
    set inst [lindex $flop 0]
    set clocks [pin_clocks $inst CLK_N]
    if {[llength $clocks] == 0} {
        fail "falling-edge register [$inst getName] has no clock"
    }
    foreach clock $clocks {
        if {![dict exists $chain_clocks $clock]} {
            fail "falling-edge register [$inst getName] is on $clock, which no rising-edge flop of the chains shares"
        }
    }
}
puts "scan flops: [llength $flops] on the rising edge and [llength $falling] on the falling edge,\
    [dict size $core_flops] of them on $scan_clock alone, synchronizer first stages: [llength $first_stages],\
    idle spare cells left out: $idle_spares"
if {[llength $flops] < $scan_chains} {
    fail "[llength $flops] scan flops for $scan_chains chains"
}
if {[llength $falling] > $scan_chains} {
    fail "[llength $falling] falling-edge registers for $scan_chains chain heads"
}

# ORDER
# The flops are cut by x into one slice per chain, with lengths that differ
# by one at most. Within a slice the flops are taken clock group by clock
# group, so that neighbours in a chain hang on the same branch of the clock
# tree and their shift paths need no hold cells. A group is the flops
# behind one clock gate or the clock mux, and the free flops of one tap of
# the tree. Each group is walked in an even number of columns, up
# and down. The column width sqrt(3 area / flops) keeps such a walk
# shortest.
proc clock_groups {flops} {
    set groups [dict create]
    set free {}
    foreach flop $flops {
        set inst [lindex $flop 0]
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict lappend groups [[$driver getInst] getName] $flop
        } else {
            dict set free [$inst findITerm CLK] $flop
        }
    }
    set part 0
    if {[dict size $free] > 0} {
        foreach group [merge_small [group_loads [dict keys $free] $::clock_group_gap]] {
            dict set groups "free $part" [lmap pin $group {dict get $free $pin}]
            incr part
        }
    }
    set keyed {}
    dict for {name group} $groups {
        set sum 0
        foreach flop $group {
            incr sum [lindex $flop 1]
        }
        lappend keyed [list [expr {$sum / [llength $group]}] $group]
    }
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc serpentine {flops} {
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set left [lindex $xs 0]
    set width [expr {max([lindex $xs end] - $left, 1)}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1)}]
    set column_width [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
    set columns [expr {max(2, 2 * int(round($width / $column_width / 2.0)))}]
    set keyed {}
    foreach flop $flops {
        set column [expr {min($columns - 1, int(($columns * ([lindex $flop 1] - $left)) / ($width + 1)))}]
        set y [lindex $flop 2]
        lappend keyed [list [lindex $flop 0] $column [expr {$column % 2 ? -$y : $y}]]
    }
    return [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]
}

# A slice without a flop that can end a chain (a flop of the core clock
# with a reset, no synchronizer first stage) trades its flop nearest in x
# for the nearest such flop of another slice. The compact outline gave a
# west slice of traceback and input registers, none of them reset.
proc can_end {inst} {
    global core_flops first_stages
    return [expr {[dict exists $core_flops $inst] && $inst ni $first_stages && [$inst findITerm RESET_B] ne "NULL"}]
}

proc give_ends {flops lengths} {
    set start 0
    foreach length $lengths {
        set end [expr {$start + $length - 1}]
        set found 0
        for {set index $start} {$index <= $end} {incr index} {
            if {[can_end [lindex $flops $index 0]]} {
                set found 1
                break
            }
        }
        if {!$found} {
            set best -1
            for {set index 0} {$index < [llength $flops]} {incr index} {
                if {($index < $start || $index > $end) && [can_end [lindex $flops $index 0]] &&
                    ($best < 0 || abs($index - $start) < abs($best - $start))} {
                    set best $index
                }
            }
            if {$best >= 0} {
                set near [expr {$best < $start ? $start : $end}]
                set moved [lindex $flops $best]
                lset flops $best [lindex $flops $near]
                lset flops $near $moved
                puts "slice from flop $start takes [[lindex $moved 0] getName] to end its chain"
            }
        }
        incr start $length
    }
    return $flops
}

proc order_chains {flops lengths} {
    global core_flops first_stages scan_clock
    set flops [give_ends $flops $lengths]
    set chains {}
    set start 0
    set chain 0
    foreach length $lengths {
        set slice [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length

        set ordered {}
        foreach group [clock_groups $slice] {
            lappend ordered {*}[serpentine $group]
        }

        # Both ends sit on flops of the core clock, so that scan_in and scan_out
        # are core paths in operation. The last flop is no synchronizer first
        # stage and has an asynchronous reset, so that scan_out is known after
        # reset. The nearest flop that qualifies is moved to each end.
        set index [llength $ordered]
        while {[incr index -1] >= 0} {
            set inst [lindex $ordered $index]
            if {[dict exists $core_flops $inst] && $inst ni $first_stages
                && [$inst findITerm RESET_B] ne "NULL"} {
                break
            }
        }
        if {$index < 0} {
            fail "chain $chain has no flop of $scan_clock with a reset to end on"
        }
        set ordered [concat [lreplace $ordered $index $index] [list $inst]]
        set index -1
        while {[incr index] < [llength $ordered] - 1} {
            if {[dict exists $core_flops [lindex $ordered $index]]} {
                break
            }
        }
        if {$index == [llength $ordered] - 1} {
            fail "chain $chain has no second flop of $scan_clock to start on"
        }
        set ordered [concat [list [lindex $ordered $index]] [lreplace $ordered $index $index]]
        lappend chains $ordered
        incr chain
    }
    return $chains
}

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}
set chains [order_chains $flops $lengths]

# FALLING-EDGE REGISTERS
# A falling-edge register goes between scan_in and the first rising-edge
# flop of a chain, where it adds one shift cycle. Further down it would
# sample the flop before it only after that flop has shifted, so the
# captured bit of that flop would be lost and no cycle added. Each register
# takes the chain with the nearest head that has none yet. scan_in then
# reaches the register's own clock, and the constraints must bound it.
set heads [dict create]
foreach flop $falling {
    lassign $flop inst x y
    set best -1
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {[dict exists $heads $chain]} {
            continue
        }
        set reach [distance [center [lindex $chains $chain 0]] [list $x $y]]
        if {$best < 0 || $reach < $best_reach} {
            set best $chain
            set best_reach $reach
        }
    }
    dict set heads $best $inst
    puts [format "chain %d: falling-edge register %s goes ahead of %s, %.1f um away" \
        $best [$inst getName] [[lindex $chains $best 0] getName] [microns $best_reach]]
}

# The chains stay within one shift cycle of each other. The longer chains
# are those with a falling-edge head first, which then take one rising-edge
# flop less, and the slices are cut again where that moves a boundary.
if {[dict size $heads] > 0} {
    set cycles [expr {$total + [dict size $heads]}]
    set longer [lsort -integer [dict keys $heads]]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {$chain ni $longer} {
            lappend longer $chain
        }
    }
    set longer [lrange $longer 0 [expr {$cycles % $scan_chains - 1}]]
    set balanced {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend balanced [expr {$cycles / $scan_chains + ($chain in $longer) - [dict exists $heads $chain]}]
    }
    if {$balanced ne $lengths} {
        puts "rising-edge flops per chain: $lengths cut again as $balanced"
        set chains [order_chains $flops $balanced]
    }
    dict for {chain inst} $heads {
        lset chains $chain [concat [list $inst] [lindex $chains $chain]]
    }
}

# STITCH
set buffer_master [[ord::get_db] findMaster $scan_output_buffer]
set report [open $layout_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set ordered [lindex $chains $chain]
    set previous [port_net "$scan_in_port\[$chain\]"]
    foreach inst $ordered {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The output port loses the constant that the RTL drives, and the tie
    # cells and buffers left without loads are removed.
    set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$bterm eq "NULL"} {
        fail "no port $scan_out_port\[$chain\]"
    }
    set port_net [$bterm getNet]
    set candidates {}
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend candidates [[$iterm getInst] getName]
            }
        }
    }
    if {$port_net ne "NULL" && [llength [$port_net getBTerms]] == 1} {
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
        }
    } else {
        $bterm disconnect
        set port_net [odb::dbNet_create $block "scan_out_chain_$chain"]
        $bterm connect $port_net
    }
    while {[llength $candidates] > 0} {
        set candidates [lassign $candidates name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [$inst getMaster]
        if {![is_repeater $master] && [$master getName] ne $tie_master} {
            continue
        }
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                incr used [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $net
            }
        }
        if {$used > 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        puts "removed [$master getName] $name of the $scan_out_port tie"
        odb::dbInst_destroy $inst
        foreach net $inputs {
            if {[llength [$net getBTerms]] > 0} {
                continue
            }
            set drivers {}
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [[$iterm getInst] getName]
                } elseif {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                lappend candidates {*}$drivers
            }
        }
    }

    set last [lindex $ordered end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [center $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain: $scan_in_port\[$chain\] -> [llength $ordered] flops -> $scan_out_port\[$chain\]"
    foreach inst $ordered {
        lassign [center $inst] x y
        puts $report [format "  %-60s %10.2f %10.2f" [string map {\\ ""} [$inst getName]] [microns $x] [microns $y]]
    }
    puts "chain $chain: [llength $ordered] flops, first [[lindex $ordered 0] getName], last [$last getName]"
}
close $report

# SCAN ENABLE TREE
# The sinks are cut in two along the longer side, again and again, into the
# fewest groups of scan_enable_fanout at most, each behind a buffer at its
# centre. The buffers are grouped again by scan_enable_branch until the
# port drives few enough.
proc split_by_location {nodes limit} {
    if {[llength $nodes] <= $limit} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $nodes]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                   [split_by_location [lrange $sorted $cut end] $limit]]
}

# Buffers and inverter pairs that placement put on scan_en are taken out
# first, so that the tree is built from the final flop locations. A sink
# behind an odd number of inverters stops the stage.
set scan_enable [port_net $scan_enable_port]
set nodes {}
set removed {}
set nets [list [list $scan_enable 0]]
while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_repeater [$inst getMaster]]} {
            if {$inverted} {
                fail "[$inst getName] sees $scan_enable_port inverted"
            }
            lassign [center $inst] x y
            lappend nodes [list $iterm $x $y]
            continue
        }
        set flip [string match *inv* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [list [$output getNet] [expr {$inverted ^ $flip}]]
            }
        }
        lappend removed $inst
    }
}
foreach node $nodes {
    [lindex $node 0] disconnect
}
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
puts "scan_en: [llength $removed] buffers of placement removed"
set sink_count [llength $nodes]
set level 0
set limit $scan_enable_fanout
set master [[ord::get_db] findMaster $scan_buffer]
while {[llength $nodes] > $limit} {
    set parents {}
    set group 0
    foreach members [split_by_location $nodes $limit] {
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$group"]
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$group"]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach node $members {
            lassign $node iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend parents [list [$buffer findITerm A] $x $y]
        incr group
    }
    puts "scan_en level $level: $group buffers"
    set nodes $parents
    incr level
    set limit $scan_enable_branch
    set master [[ord::get_db] findMaster $scan_branch_buffer]
}
foreach node $nodes {
    [lindex $node 0] connect $scan_enable
}
puts "scan_en: $sink_count sinks behind $level levels of buffers, [llength $nodes] on the port"

# CHECKS
global_connect
check_supplies
check_constraints
save_stage stitch
