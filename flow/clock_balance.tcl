set trunk_procs_only 1
source flow/check_trunk.tcl

# SETTINGS
# Each family runs from the weakest cell to the strongest. The clock delay
# cells have the clock buffers' pins, so a buffer above early registers can
# take one in place.
set balance_families {
    {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2
     sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
     sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
    {sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__mux2_4 sky130_fd_sc_hd__mux2_8}
}
set balance_band 0.05           ;# ns either side of the mean, free
set balance_ends 300            ;# registers at each end whose cells are tried
set balance_candidates 24       ;# cells at each end of each group a round
set balance_rounds 80
set balance_leaf_slew 0.22      ;# ns at ss_100C_1v60, at a leaf buffer's registers
set balance_trunk_slew [expr {0.85 * $clock_max_transition}]
# A leaf buffer made smaller for power is held to the leaf slew limit
# above, which keeps the registers' clock slew under the sign-off's 150 ps
# at tt: at 0.30 ns at ss it read 189 ps there (run trial-16c), and at
# the tree's own 0.23 ns a leaf of the derivative read 150.9 ps (run
# trial-20). No change may take the mean arrival, as measured here, over
# 3.17 ns, against a target of 3.2 ns: on the trees built on the
# extraction forecast the clock report read within 15 ps of this step. At
# 3.12 ns a base tree that started over it could not slow its early leaves
# and kept 0.293 ns of register skew, against 0.220 ns at 3.17 ns (run
# trial-20).
set balance_downsize 1          ;# first try the leaf buffers at a smaller size
set balance_trunk_downsize $clock_trunk_downsize    ;# and then the buffers above them
set balance_mean_limit 3.17     ;# ns at ss_100C_1v60, mean arrival after a change

# LATENCIES
# Midway between the early and late arrival, as the clock report counts.
proc balance_latencies {pins} {
    set latencies {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            fail "[get_full_name $pin] has no clock arrival"
        }
        lappend latencies [expr {($late + $early) / 2}]
    }
    return $latencies
}

# Clock slew at each register
proc balance_register_slews {pins} {
    return [lmap pin $pins {get_property $pin slew_max_rise}]
}

# Whether a register's clock slew has gone over both the leaf limit and
# what it was before
proc balance_slew_raised {pins before} {
    foreach pin $pins old $before {
        if {[get_property $pin slew_max_rise] > max($::balance_leaf_slew, $old)} {
            return 1
        }
    }
    return 0
}

# Skew, squared excess beyond the band, and mean of one group
proc balance_group_figures {latencies indices} {
    set values [lmap index $indices {lindex $latencies $index}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set excess 0.0
    foreach value $values {
        set beyond [expr {abs($value - $mean) - $::balance_band}]
        if {$beyond > 0} {
            set excess [expr {$excess + $beyond * $beyond}]
        }
    }
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    return [list $skew $excess $mean]
}

# Worst skew, summed excess, mean of the first group
proc balance_figures {latencies groups} {
    set skew 0.0
    set excess 0.0
    set mean {}
    foreach indices $groups {
        lassign [balance_group_figures $latencies $indices] group_skew group_excess group_mean
        set skew [expr {max($skew, $group_skew)}]
        set excess [expr {$excess + $group_excess}]
        if {$mean eq ""} {
            set mean $group_mean
        }
    }
    return [list $skew $excess $mean]
}

proc balance_family {master} {
    foreach family $::balance_families {
        if {$master in $family} {
            return $family
        }
    }
    return {}
}

# The clock mux has both clocks on its inputs, and only one leads up to a
# given port.
proc leads_to_port {net port {depth 0}} {
    if {[info exists ::leads_to_port_memo($net,$port)]} {
        return $::leads_to_port_memo($net,$port)
    }
    set ::leads_to_port_memo($net,$port) [net_leads_to_port $net $port $depth]
    return $::leads_to_port_memo($net,$port)
}

proc net_leads_to_port {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth > 64} {
        return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [passes_clock $iterm] && [$iterm getNet] ne "NULL"
                && [leads_to_port [$iterm getNet] $port [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

proc sta_name {inst} {
    return [string map {[ \\[ ] \\]} [$inst getName]]
}

# Worst slew at the cell's loads, and whether it drives a register
proc balance_load_slew {inst} {
    set worst 0.0
    set leaf 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {![passes_clock $load]} {
                set leaf 1
            }
            set pin [get_pins "[sta_name [$load getInst]]/[[$load getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        }
    }
    return [list $worst $leaf]
}

# Whether each shape of the old master's pin lies inside a shape of the new
# master's pin on the same layer. A cell in an unmirrored or x-mirrored row
# orientation then keeps the pin's wire, which ends on the old shape.
proc pin_covered {inst old_master pin} {
    if {[$inst getOrient] ni {R0 MX}} {
        return 0
    }
    set old_mterm [$old_master findMTerm $pin]
    set new_mterm [[$inst getMaster] findMTerm $pin]
    if {$old_mterm eq "NULL" || $new_mterm eq "NULL"} {
        return 0
    }
    if {[$old_master getHeight] != [[$inst getMaster] getHeight]} {
        return 0
    }
    set new_boxes {}
    foreach mpin [$new_mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend new_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach mpin [$old_mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set inside 0
            foreach shape $new_boxes {
                lassign $shape layer x0 y0 x1 y1
                if {$layer eq [[$box getTechLayer] getName] && [$box xMin] >= $x0 && [$box yMin] >= $y0
                        && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

proc swap_master {inst master} {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [sta_name $inst]] $master
    $inst setDoNotTouch $touch
}

# One change a round: of the cells above the registers at either end and
# the sizes toward the mean, the one that most lowers the excess, without
# raising the skew or breaking a slew limit.
proc balance_clock {clock} {
    set block [ord::get_db_block]
    set pins {}
    set chains {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
            continue
        }
        set chain {}
        set net [[$block findITerm [get_full_name $pin]] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [balance_family [[[$driver getInst] getMaster] getName]] eq ""} {
                break
            }
            set inst [$driver getInst]
            lappend chain $inst
            set net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [passes_clock $iterm] && [$iterm getNet] ne "NULL"
                        && [leads_to_port [$iterm getNet] $clock]} {
                    set net [$iterm getNet]
                }
            }
        }
        lappend pins $pin
        lappend chains $chain
    }
    if {[llength $pins] == 0} {
        fail "clock $clock reaches no register"
    }
    # In shift every register is on the clock. In func the registers behind
    # the clock mux are on the ring clock, and the others keep the latency
    # that they have in shift. Both groups are held round their own mean.
    set all {}
    set direct {}
    foreach chain $chains {
        set index [llength $all]
        lappend all $index
        if {![llength [lsearch -all -inline -regexp [lmap inst $chain {[$inst getMaster] getName}] {__mux2_}]]} {
            lappend direct $index
        }
    }
    set groups [list $all]
    if {[llength $direct] > 0 && [llength $direct] < [llength $all]} {
        lappend groups $direct
    }
    set latencies [balance_latencies $pins]
    lassign [balance_figures $latencies $groups] skew excess mean
    set start [list $skew $mean]
    puts [format "balance %s: %d registers, skew %.3f ns, excess %.3f, mean %.3f ns" \
        $clock [llength $pins] $skew $excess $mean]
    set changed {}
    set trials 0

    # POWER
    # The tree builder gives most leaves a clkbuf_16, some 14 uW of internal
    # power each at tt against some 7 uW for a clkbuf_8 (the sign-off's power
    # of run trial-15). Each leaf buffer, the earliest registers' first, is
    # tried at the smaller clock buffers whose input pin covers its own, so
    # that its input wire on the trunk is kept: a clkbuf_16 becomes a
    # clkbuf_8. It keeps the smaller size where the slew at its registers
    # stays within the leaf limit, the skew does not rise and the mean
    # arrival stays within its limit. Where the outline asks for it, the
    # buffers above the leaves are tried after them, held to the trunk slew
    # limit at their loads, and none may take a register's clock slew over
    # both the leaf limit and what it was: in the derivative, with the
    # leaf limit alone on the registers, the ring leaf that sets the
    # sign-off's clock slew at tt went from 149.7 to 150.15 ps (run
    # trial-22). The balance below starts from there.
    set downsized 0
    if {$::balance_downsize} {
        set first {}
        set depth {}
        foreach chain $chains latency $latencies {
            set level 0
            foreach inst $chain {
                if {![dict exists $first $inst] || $latency < [dict get $first $inst]} {
                    dict set first $inst $latency
                }
                if {![dict exists $depth $inst] || $level < [dict get $depth $inst]} {
                    dict set depth $inst $level
                }
                incr level
            }
        }
        set order [lsort -integer -index 1 [lsort -real -index 2 \
            [lmap inst [dict keys $first] {list $inst [dict get $depth $inst] [dict get $first $inst]}]]]
        if {$::balance_trunk_downsize} {
            set register_slews [balance_register_slews $pins]
        }
        foreach entry $order {
            set inst [lindex $entry 0]
            set master [[$inst getMaster] getName]
            set here [lsearch -exact $::clock_buffers $master]
            if {$here <= 0} {
                continue
            }
            set kept $master
            set old_master [$inst getMaster]
            foreach option [lrange $::clock_buffers 0 [expr {$here - 1}]] {
                incr trials
                swap_master $inst $option
                lassign [balance_load_slew $inst] slew leaf
                if {!$leaf && !$::balance_trunk_downsize} {
                    continue
                }
                if {$slew > ($leaf ? $::balance_leaf_slew : $::balance_trunk_slew) || ![pin_covered $inst $old_master A]} {
                    continue
                }
                if {!$leaf && [balance_slew_raised $pins $register_slews]} {
                    continue
                }
                set trial [balance_latencies $pins]
                lassign [balance_figures $trial $groups] trial_skew trial_excess trial_mean
                if {$trial_skew <= $skew + 0.001 && $trial_mean <= $::balance_mean_limit} {
                    set kept $option
                    lassign [list $trial_skew $trial_excess $trial_mean $trial] skew excess mean latencies
                    break
                }
            }
            if {$kept ne $master} {
                swap_master $inst $kept
                dict set changed $inst $old_master
                incr downsized
                puts [format "  %s %s to %s: skew %.3f ns, excess %.3f, mean %.3f ns" [$inst getName] \
                    [string map [list $::cell_prefix ""] $master] [string map [list $::cell_prefix ""] $kept] \
                    $skew $excess $mean]
            } elseif {[[$inst getMaster] getName] ne $master} {
                swap_master $inst $master
            }
        }
        puts [format "balance %s: %d clock buffers downsized, skew %.3f ns, excess %.3f, mean %.3f ns" \
            $clock $downsized $skew $excess $mean]
    }

    for {set round 0} {$round < $::balance_rounds} {incr round} {
        set best {}
        foreach end {late early} {
            # The cells above the registers at this end of each group.
            set candidates {}
            foreach indices $groups {
                set values [lmap index $indices {lindex $latencies $index}]
                set order [lmap position [lsort -real -indices $values] {lindex $indices $position}]
                set ends [expr {$end eq "late" ? [lreverse [lrange $order end-[expr {$::balance_ends - 1}] end]]
                                              : [lrange $order 0 [expr {$::balance_ends - 1}]]}]
                set found 0
                foreach index $ends {
                    foreach inst [lindex $chains $index] {
                        if {$inst ni $candidates} {
                            lappend candidates $inst
                            incr found
                        }
                    }
                    if {$found >= $::balance_candidates} {
                        break
                    }
                }
            }
            foreach inst $candidates {
                set master [[$inst getMaster] getName]
                set family [balance_family $master]
                set here [lsearch -exact $family $master]
                set options [expr {$end eq "late" ? [lrange $family [expr {$here + 1}] end]
                                                  : [lreverse [lrange $family 0 [expr {$here - 1}]]]}]
                foreach option $options {
                    incr trials
                    swap_master $inst $option
                    lassign [balance_load_slew $inst] slew leaf
                    if {$slew > ($leaf ? $::balance_leaf_slew : $::balance_trunk_slew)} {
                        continue
                    }
                    set trial [balance_latencies $pins]
                    lassign [balance_figures $trial $groups] trial_skew trial_excess trial_mean
                    if {$trial_excess < 0.999 * $excess && $trial_skew < $skew + 0.01
                            && ($trial_mean <= $::balance_mean_limit || $trial_mean <= $mean)
                            && ($best eq "" || $trial_excess < [lindex $best 3])} {
                        set best [list $inst $master $option $trial_excess $trial_skew $trial_mean $trial]
                    }
                }
                if {[llength $options] > 0} {
                    swap_master $inst $master
                }
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best inst master option excess skew mean latencies
        swap_master $inst $option
        if {![dict exists $changed $inst]} {
            dict set changed $inst [[ord::get_db] findMaster $master]
        }
        puts [format "  %s %s to %s: skew %.3f ns, excess %.3f, mean %.3f ns" [$inst getName] \
            [string map [list $::cell_prefix ""] $master] [string map [list $::cell_prefix ""] $option] \
            $skew $excess $mean]
    }
    set names {"every register" "registers off the clock mux"}
    foreach indices $groups name $names {
        if {$indices eq ""} {
            continue
        }
        lassign [balance_group_figures $latencies $indices] group_skew group_excess group_mean
        puts [format "balance %s, %s: skew %.3f ns, mean %.3f ns" $clock $name $group_skew $group_mean]
    }
    set ::balance_latencies $latencies
    set ::balance_pins $pins
    set ::balance_chains $chains
    set ::balance_summary [format "balance %s: %d cells resized (%d clock buffers downsized) in %d rounds, %d trials; skew %.3f to %.3f ns, mean %.3f to %.3f ns" \
        $clock [dict size $changed] $downsized $round $trials [lindex $start 0] $skew [lindex $start 1] $mean]
    puts $::balance_summary
    return $changed
}
