# STOPS
proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# DESIGN IN AND OUT
proc read_libraries {} {
    read_liberty $::slow_lib
    read_liberty $::sram_lib
}

proc load_stage {name} {
    set path $::layout_dir/$name.odb
    if {![file exists $path]} {
        fail "$path is missing"
    }
    read_db $path
    set_thread_count $::threads
    read_libraries
    read_checked_sdc $::func_sdc
}

proc save_stage {name} {
    write_db $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
    puts "saved $::layout_dir/$name.odb and $name.def"
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CONSTRAINT CHECKS
# read_sdc only warns about a name that matches nothing, and the command
# that uses it then does nothing. Every warning stops the stage.
proc read_checked_sdc {file} {
    tee -quiet -variable messages [list read_sdc $file]
    puts -nonewline $messages
    set bad [regexp -all -line {^.*(WARNING|ERROR)} $messages]
    if {$bad > 0} {
        fail "$file: $bad warnings while reading the constraints"
    }
}

# CORNERS AND MODES
# Both corners of the func mode, and the shift mode in scenes of its own,
# for the stages from the clock tree on.
proc read_corners {} {
    global slow_lib fast_lib sram_lib
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner slow $sram_lib
    read_liberty -corner fast $fast_lib
    read_liberty -corner fast $sram_lib
}

proc read_both_modes {} {
    global slow_lib fast_lib sram_lib func_sdc shift_sdc
    set ::clock_tree_built 1
    set_mode func
    read_checked_sdc $func_sdc
    set_mode shift
    define_scene shift_slow -mode shift -liberty [list $slow_lib $sram_lib]
    define_scene shift_fast -mode shift -liberty [list $fast_lib $sram_lib]
    read_checked_sdc $shift_sdc
    set_mode func
}

# EXTRACTION
proc rc_rules {rc} {
    return $::rcx_rules_dir/rules.openrcx.sky130A.$rc.calibre
}

# Each corner's parasitics from the routed wires, with the rules of that
# corner's RC, written as PREFIX_CORNER.spef. The extraction runs in OpenROAD
# on a DEF of the design as it stands.
proc extract_corners {prefix corners} {
    set def ${prefix}_extract.def
    write_def $def
    set runs {}
    foreach corner $corners {
        lappend runs ${prefix}_$corner.spef [rc_rules [lindex [dict get $::corner_views $corner] 1]]
    }
    set ::env(EXTRACT_LEFS) [list $::tech_lef $::cell_lef $::sram_lef]
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_CUTS) $::cut_resistances
    set ::env(EXTRACT_RUNS) $runs
    set log ${prefix}_extract.log
    if {[catch {exec $::openroad_exe -exit flow/extract.tcl >$log 2>@1} message]} {
        fail "extraction stopped, see $log: $message"
    }
    file delete $def
}

# The shift mode's scenes take the parasitics of their corner too.
proc extract_both_corners {name} {
    extract_corners $::layout_dir/$name {slow fast}
    foreach corner {slow fast} {
        read_spef -corner $corner $::layout_dir/${name}_$corner.spef
        read_spef -corner shift_$corner $::layout_dir/${name}_$corner.spef
    }
}

# STAGE REPORT
proc write_timing_summary {channel} {
    puts $channel [format "setup at slow: WNS %.3f ns, TNS %.3f ns" \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
    puts $channel [format "hold at fast: WNS %.3f ns, TNS %.3f ns" \
        [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
    puts $channel [format "shift hold and removal: WNS %.3f ns at slow, %.3f ns at fast" \
        [sta::worst_slack -min -corner shift_slow] [sta::worst_slack -min -corner shift_fast]]
    foreach clock [all_clocks] {
        puts $channel [format "%s mean arrival: %.3f ns slow, %.3f ns fast" [get_name $clock] \
            [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
    }
}

proc check_constraints {} {
    tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints -loops -generated_clocks}
    puts -nonewline $report
    set faults 0
    foreach line [split $report \n] {
        if {[regexp {There (is|are) (\d+) } $line -> verb count] && $count > 0} {
            incr faults $count
        }
    }
    if {$faults > 0} {
        fail "check_setup found $faults unconstrained endpoints, loops or unconnected generated clocks"
    }
    puts "constraints: every endpoint constrained"
}

# SUPPLY CHECK
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        puts "unconnected supply pins: [lrange $open 0 19]"
        fail "[llength $open] supply pins are not on a supply net of their kind"
    }
    puts "supplies: every supply pin on VDD or VSS"
}

# MACRO CHECK
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name is outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        foreach fault $faults {
            puts "macro fault: $fault"
        }
        fail "[llength $faults] illegal macros"
    }
    puts "macros: [llength $macros] inside the core, on grid, fixed, no overlap"
}

# PIN KEEP-OUT
# The box in front of the port-0 pins on the lower edge of the master, as
# wide as those pins and the halo on each side, pin_keepout_depth deep.
# That edge is the lower edge of the placed macro in R0 and MY, the upper
# edge in MX and R180, and the west edge in MXR90 and R270.
proc pin_keepout {inst} {
    set master [$inst getMaster]
    set low {}
    set high {}
    foreach mterm [$master getMTerms] {
        if {![regexp {^(din0|dout0|addr0|wmask0)} [$mterm getName]]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMin] == 0 && [[$box getTechLayer] getName] eq "met4"} {
                    if {$low eq "" || [$box xMin] < $low} {
                        set low [$box xMin]
                    }
                    if {$high eq "" || [$box xMax] > $high} {
                        set high [$box xMax]
                    }
                }
            }
        }
    }
    if {$low eq ""} {
        fail "[$master getName] has no port-0 pins on met4 at its lower edge"
    }
    set box [$inst getBBox]
    # A turned macro has its port-0 pins on its west edge, where the
    # master's x runs up in MXR90 and down in R270.
    if {[$inst getOrient] in {MXR90 R270}} {
        if {[$inst getOrient] eq "R270"} {
            lassign [list [expr {[$master getWidth] - $high}] [expr {[$master getWidth] - $low}]] low high
        }
        set bottom [expr {[$box yMin] + $low - [dbu $::macro_halo]}]
        set top [expr {[$box yMin] + $high + [dbu $::macro_halo]}]
        return [list [expr {[$box xMin] - [dbu $::pin_keepout_depth]}] $bottom [$box xMin] $top]
    }
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $high}] [expr {[$master getWidth] - $low}]] low high
    }
    set left [expr {[$box xMin] + $low - [dbu $::macro_halo]}]
    set right [expr {[$box xMin] + $high + [dbu $::macro_halo]}]
    if {[$inst getOrient] in {R0 MY}} {
        return [list $left [expr {[$box yMin] - [dbu $::pin_keepout_depth]}] $right [$box yMin]]
    }
    return [list $left [$box yMax] $right [expr {[$box yMax] + [dbu $::pin_keepout_depth]}]]
}

# SCAN MASTERS
# Every flop has a scan flop of the same drive with the same pins plus SCD
# and SCE (dfxtp to sdfxtp, edfxtp to sedfxtp).
proc is_flop {master} {
    return [regexp "^${::cell_prefix}e?df\[a-z\]+_\[0-9\]+\$" [$master getName]]
}

proc scan_master {master} {
    set base [string range [$master getName] [string length $::cell_prefix] end]
    set scan [[ord::get_db] findMaster ${::cell_prefix}s$base]
    if {$scan eq "NULL"} {
        fail "[$master getName] has no scan flop in the library"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        lappend pins [$mterm getName]
    }
    set scan_pins {}
    foreach mterm [$scan getMTerms] {
        lappend scan_pins [$mterm getName]
    }
    if {[lsort [concat $pins SCD SCE]] ne [lsort $scan_pins]} {
        fail "[$scan getName] has pins {$scan_pins}, not those of [$master getName] with SCD and SCE"
    }
    return $scan
}

proc is_scan_flop {master} {
    return [regexp "^${::cell_prefix}se?df\[a-z\]+_\[0-9\]+\$" [$master getName]]
}

# SPARES
# A spare is idle while no pin of it reads a net other than a tie cell's
# output and no output drives a net. Only idle spares stay out of the scan
# chains and out of the register counts.
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc is_idle_spare {inst} {
    if {![is_spare $inst]} {
        return 0
    }
    if {[[$inst getMaster] getName] eq $::tie_master} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
        } else {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
            continue
        }
        if {$net eq "NULL"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::tie_master} {
            return 0
        }
    }
    return 1
}

# NETLIST TRACING
# Buffers and inverters that repair puts on a net are looked through.
proc is_repeater {master} {
    return [regexp "^${::cell_prefix}(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)\[a-z0-9\]*_\[0-9\]+\$" [$master getName]]
}

proc sinks_through_repeaters {net {ports_name ""}} {
    if {$ports_name ne ""} {
        upvar 1 $ports_name ports
    }
    set ports {}
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ports $bterm
        }
    }
    return $sinks
}

# SYNCHRONIZERS
# First stages by name, and in each reset synchronizer the flop whose
# output feeds another flop of the same instance.
proc sync_first_stages {} {
    set first {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop [$inst getMaster]] && ![is_scan_flop [$inst getMaster]]} {
            continue
        }
        set name [string map {/ .} [$inst getName]]
        if {[regexp $::sync_first_stage_pattern $name]} {
            lappend first $inst
            continue
        }
        foreach prefix $::reset_sync_instances {
            if {[string first "$prefix." $name] != 0} {
                continue
            }
            set output [$inst findITerm Q]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            foreach sink [sinks_through_repeaters [$output getNet]] {
                if {[[$sink getMTerm] getName] eq "D" &&
                    [string first "$prefix." [string map {/ .} [[$sink getInst] getName]]] == 0} {
                    lappend first $inst
                    break
                }
            }
        }
    }
    return $first
}

# CLOCK GROUPS
# The clock tree and the scan chains group the registers on the free clock
# alike, so that neighbours in a chain share a branch of the tree.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [pin_point $pin] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $pins]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Loads closer than a given gap join one group, directly or through other
# loads of the group. A group of registers gets one root (a gate, the mux
# or a tap buffer) at its centre, and the tree builder builds its tree
# below that root.
proc find_group {parents index} {
    upvar 1 $parents parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

proc group_loads {pins gap} {
    set size [dbu $gap]
    set cells [dict create]
    set index 0
    foreach pin $pins {
        lassign [pin_point $pin] x y
        set point($index) [list $x $y]
        set parent($index) $index
        dict lappend cells [list [expr {$x / $size}] [expr {$y / $size}]] $index
        incr index
    }
    dict for {cell members} $cells {
        lassign $cell column row
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $cells $other]} {
                    continue
                }
                foreach a $members {
                    foreach b [dict get $cells $other] {
                        if {$b <= $a || [distance $point($a) $point($b)] > $size} {
                            continue
                        }
                        set root_a [find_group parent $a]
                        set root_b [find_group parent $b]
                        if {$root_a != $root_b} {
                            set parent($root_a) $root_b
                        }
                    }
                }
            }
        }
    }
    set groups [dict create]
    set index 0
    foreach pin $pins {
        dict lappend groups [find_group parent $index] $pin
        incr index
    }
    return [dict values $groups]
}

# A group of fewer than clock_group_least loads joins the nearest larger one.
proc merge_small {groups} {
    set large {}
    set small {}
    foreach group $groups {
        if {[llength $group] >= $::clock_group_least} {
            lappend large $group
        } else {
            lappend small $group
        }
    }
    foreach group $small {
        set point [centroid $group]
        set best 0
        for {set index 1} {$index < [llength $large]} {incr index} {
            if {[distance $point [centroid [lindex $large $index]]] <
                [distance $point [centroid [lindex $large $best]]]} {
                set best $index
            }
        }
        lset large $best [concat [lindex $large $best] $group]
    }
    return $large
}

