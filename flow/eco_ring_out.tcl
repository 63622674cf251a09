source flow/settings.tcl
source flow/common.tcl
set trunk_procs_only 1
source flow/check_trunk.tcl
source flow/route_steps.tcl

# READ
# The base's routed database with its fill. No cell is added, moved or
# removed: the change connects idle spares and reroutes the nets it touches.
set base_dir $::env(ECO_BASE_DIR)
read_db $base_dir/final.odb
set_thread_count $threads
read_corners
read_both_modes
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# The idle spare of one function nearest to a point.
proc nearest_spare {function point} {
    set best NULL
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_$function [$inst getName]] || ![is_idle_spare $inst]} {
            continue
        }
        set distance [distance [center $inst] $point]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        fail "no idle spare $function is left"
    }
    return $best
}

# Of the given pins, the one nearest to a point.
proc nearest_pin {iterms point} {
    set best NULL
    set best_distance inf
    foreach iterm $iterms {
        set distance [distance [center $iterm] $point]
        if {$distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        fail "no pin to connect near [microns [lindex $point 0]] [microns [lindex $point 1]] um"
    }
    return $best
}

# THE BASE'S RING OUTPUT
# ring_out is driven by its port buffer, whose input carries bit 0 of the
# segment, through a chain of repair buffers or not. The mux goes in at the
# head of that chain, next to the segment's register, so that the chain
# carries the selected bit down to the port and the new register's data
# net stays short. Every net of the chain after its first buffer must feed
# only the next one, or other loads would see the new register's bit. Where
# a net of the chain also feeds other loads, the mux goes in below that net,
# which keeps bit 0 for them (the base of run trial-18 shares a repair
# buffer of bit 0 between the port and two other loads).
proc signal_loads {net} {
    global diode_master
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_master} {
            lappend loads $iterm
        }
    }
    return $loads
}

set port [$block findBTerm ring_out]
set port_net [$port getNet]
set port_driver [$port_net getFirstOutput]
if {$port_driver eq "NULL" || ![is_repeater [[$port_driver getInst] getMaster]]} {
    fail "ring_out is not driven by a port buffer"
}
set port_buffer [$port_driver getInst]
set chain_head $port_buffer
set segment_flop [[[[$chain_head findITerm A] getNet] getFirstOutput] getInst]
set chain_length 1
set branched 0
while {[is_repeater [$segment_flop getMaster]]} {
    if {[llength [signal_loads [[$chain_head findITerm A] getNet]]] != 1} {
        set branched 1
    }
    if {!$branched} {
        set chain_head $segment_flop
        incr chain_length
    }
    set segment_flop [[[[$segment_flop findITerm A] getNet] getFirstOutput] getInst]
}
if {![is_scan_flop [$segment_flop getMaster]] || ![string match *segment* [$segment_flop getName]]} {
    fail "the port buffer of ring_out is fed by [$segment_flop getName], not a segment register"
}
set chain_input [$chain_head findITerm A]
set segment_net [$chain_input getNet]
set reset_net [net_of $segment_flop RESET_B]
puts "ring_out: [$port_buffer getName] fed by [$segment_flop getName] through $chain_length buffers\
    from [$chain_head getName], reset [$reset_net getName]"

# SPARES
# The register goes next to the segment's bit 0, which keeps its data and
# clock nets short. The port path may be long, because it has half a ring
# period.
set register [nearest_spare sdfrtn [center $segment_flop]]
set register_point [center $register]
set gate [nearest_spare or2 $register_point]
set select [nearest_spare mux2 $register_point]
foreach inst [list $register $gate $select] {
    puts [format "spare %-22s %-28s at %.1f %.1f um" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [center $inst] {microns $value}]]
}

# NETS TO JOIN
# The clock comes from the nearest register of the ring's clock.
set ring_clocks {}
foreach inst [$block getInsts] {
    if {[is_spare $inst] || ![is_scan_flop [$inst getMaster]]} {
        continue
    }
    if {[distance [center $inst] $register_point] > [dbu 400.0]} {
        continue
    }
    set pin_name [string map {[ \\[ ] \\]} "[$inst getName]/CLK"]
    set clocks [lmap clock [get_property [get_pins $pin_name] clocks] {get_name $clock}]
    if {"ring_clk" in $clocks} {
        lappend ring_clocks [$inst findITerm CLK]
    }
}
set clock_net [[nearest_pin $ring_clocks $register_point] getNet]

# In shift the register takes scan_en at the falling edge, half a cycle
# after the tester changes it, and a leaf of the scan_en tree arrives
# 0.48 ns too late for that at the slow corner. The register takes scan_en
# instead from the net of that tree with the fewest buffers from the port
# that has a pin within 100 um and the polarity of the port.
proc nearest_tree_net {port point} {
    global block
    set nets [list [list [[$block findBTerm $port] getNet] 0 0]]
    set depths [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets entry]
        lassign $entry net depth inverted
        if {[dict exists $depths $net]} {
            continue
        }
        if {!$inverted} {
            dict set depths $net $depth
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [is_repeater $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [expr {$depth + 1}] \
                            [expr {$inverted ^ [string match *inv* [$master getName]]}]]
                    }
                }
            }
        }
    }
    set found NULL
    set best {}
    dict for {net depth} $depths {
        set reach [distance [center [nearest_pin [$net getITerms] $point]] $point]
        if {$reach > [dbu 100.0]} {
            continue
        }
        if {$best eq "" || $depth < [lindex $best 0] || ($depth == [lindex $best 0] && $reach < [lindex $best 1])} {
            set best [list $depth $reach]
            set found $net
        }
    }
    if {$found eq "NULL"} {
        fail "no net of the $port tree within 100 um of the spares"
    }
    puts [format "%s: %s, %d buffers from the port, %.1f um away" $port [$found getName] \
        [lindex $best 0] [microns [lindex $best 1]]]
    return $found
}
set enable_net [nearest_tree_net $scan_enable_port $register_point]

# test_mode is held constant in both modes, so the flow's timer gives its
# nets no slew. Taken at the clock mux, 420 um from the spares, it reached
# them at 1.65 ns at ss in run trial-18, so it too comes from the nearest
# net of its tree.
set test_net [nearest_tree_net test_mode $register_point]


# The chain whose first flop is nearest takes the register at its head.
set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set first NULL
    while {$first eq "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_master} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            fail "$scan_in_port\[$chain\] fans out to [llength $loads] pins"
        }
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] eq "SCD"} {
            set first $load
        } elseif {[is_repeater [[$load getInst] getMaster]]} {
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    set net [$output getNet]
                }
            }
        } else {
            fail "$scan_in_port\[$chain\] reaches [[$load getInst] getName] before a scan flop"
        }
    }
    lappend heads [list $chain $first [distance [center $first] $register_point]]
}
lassign [lindex [lsort -real -index 2 $heads] 0] head_chain head_pin
set head_net [$head_pin getNet]
puts "chain $head_chain: the register goes ahead of [[$head_pin getInst] getName]"

# CONNECT
global_route -start_incremental

# The tie nets are dont_touch, so that repair leaves the spares alone. They
# are freed while their pins are taken off and held again afterwards.
set touched [list $segment_net $reset_net $test_net $clock_net $enable_net $head_net]
set tie_nets {}
foreach inst [list $register $gate $select] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            if {$net ni $touched} {
                lappend touched $net
                lappend tie_nets $net
            }
            $net setDoNotTouch 0
            $iterm disconnect
        }
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
set falling [odb::dbNet_create $block ring_out_falling]
set reset [odb::dbNet_create $block ring_out_reset_n]
set selected [odb::dbNet_create $block ring_out_selected]

[$register findITerm D] connect $segment_net
[$register findITerm CLK_N] connect $clock_net
[$register findITerm RESET_B] connect $reset
[$register findITerm SCD] connect $head_net
[$register findITerm SCE] connect $enable_net
[$register findITerm Q] connect $falling
$head_pin disconnect
$head_pin connect $falling

[$gate findITerm A] connect $reset_net
[$gate findITerm B] connect $test_net
[$gate findITerm X] connect $reset

[$select findITerm A0] connect $falling
[$select findITerm A1] connect $segment_net
[$select findITerm S] connect $test_net
[$select findITerm X] connect $selected
$chain_input disconnect
$chain_input connect $selected

foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets rerouted by the change: [expr {[llength $touched] + 3}]"
global_route -end_incremental

# ROUTE
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/route_drc.rpt -verbose 1

# The router can taper a trunk wire near the touched nets, as in the base.
repair_trunk_tapers

# CHECKS
lassign [check_final] violations antennas
set trunk_faults [count_trunk_faults]

# SAVE
save_final

# SCAN CHAINS
# The base's chain report with the register at the head of its chain.
set input [open $base_dir/scan_chains.rpt]
set output [open $layout_dir/scan_chains.rpt w]
set chain -1
while {[gets $input line] >= 0} {
    if {[regexp {^chain (\d+): (\S+) -> (\d+) flops -> (\S+)$} $line -> chain from count to]} {
        if {$chain == $head_chain} {
            puts $output "chain $chain: $from -> [expr {$count + 1}] flops -> $to"
            lassign [lmap value $register_point {microns $value}] x y
            puts $output [format "  %-64s %9.2f %9.2f" [$register getName] $x $y]
        } else {
            puts $output $line
        }
    } else {
        puts $output $line
    }
}
close $input
close $output

# REPORTS
write_routed_report final $violations $antennas [list "trunk pieces short of the rule: $trunk_faults" \
    "spares used: [$register getName] [$gate getName] [$select getName]" [cell_counts]] {
    {report_clock_latency -corner slow -digits 3}
    {report_clock_latency -corner fast -digits 3}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -to ring_out -path_delay min_max -format full_clock_expanded -digits 3}
    report_design_area
}
write_final_paths
