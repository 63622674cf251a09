source flow/settings.tcl
source flow/common.tcl

set corner $::env(REPORT_CORNER)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set cell_lib [file join [file dirname $slow_lib] [lindex [dict get $corner_views $corner] 0]]
set spef $layout_dir/timing/${stage}_func_${corner}_$corner.spef
foreach path [list $layout_dir/$stage.odb $spef] {
    if {![file exists $path]} {
        fail "$path is missing, make final-timing writes it"
    }
}

# READ
read_db $layout_dir/$stage.odb
set_thread_count $threads
define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $sram_lib

# MODES
# Each mode gets a scene of its own on the parasitics of the corner, as in
# the flow's stages from the clock tree on. The parasitics are read before
# the constraints, whose port budgets refer to the register nearest the
# mean clock arrival, chosen then on the extracted wires; the skews below
# do not depend on that choice (flow/corner_report.tcl).
set_mode func
set_mode shift
define_scene shift_$corner -mode shift -liberty [list $cell_lib $sram_lib]
set_mode func
read_spef -corner $corner $spef
read_spef -corner shift_$corner $spef
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_mode shift
read_checked_sdc $shift_sdc
set_mode func
set scenes [dict create func $corner shift shift_$corner]

# LATENCY OF EACH REGISTER
# Midway between the early and late arrival of the rising edge at the clock
# pin, over the rising-edge registers. Macros and clock gates are no sinks,
# as for the constraints' mean clock arrival.
proc register_latencies {clock scene} {
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
            continue
        }
        tee -quiet -variable arrival [list report_arrival -scene $scene -digits 6 $pin]
        if {[regexp $pattern $arrival -> early late]} {
            dict set latencies [get_full_name $pin] [expr {($early + $late) / 2 - $rise}]
        }
    }
    return $latencies
}

# PORT REGISTERS
# Registers that capture from an input port with an input delay, or launch
# to an output port.
proc port_registers {scene} {
    set pins {}
    foreach end [find_timing_paths -from [all_inputs] -scenes $scene -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[get_property $end startpoint_clock] ne ""} {
            lappend pins [get_property $end endpoint]
        }
    }
    foreach end [find_timing_paths -to [all_outputs] -scenes $scene -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        lappend pins [get_property $end startpoint]
    }
    set registers {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {$cell eq "" || ![get_property $cell is_sequential]} {
            continue
        }
        foreach clock_pin [get_pins -of_objects $cell] {
            if {[get_property $clock_pin is_register_clock]} {
                dict set registers [get_full_name $clock_pin] 1
            }
        }
    }
    return $registers
}

# CLOCK FIGURES
set figures [dict create corner $corner]
set farthest {}                 ;# rows of the table at the end
set clock_skew 0.0
set port_skew 0.0
dict for {mode scene} $scenes {
    set_mode $mode
    set ports [port_registers $scene]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set latencies [register_latencies $name $scene]
        set count [dict size $latencies]
        if {$count == 0} {
            fail "$name reaches no register in mode $mode"
        }
        set values [dict values $latencies]
        set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
        # The constraints count their port budgets from their own mean, so a
        # register set that differs from theirs stops the report.
        set reference [mean_clock_arrival $clock $scene]
        if {abs($mean - $reference) > 1e-6} {
            fail [format "%s in mode %s: mean arrival %.6f ns over %d registers, the constraints' own %.6f ns" \
                $name $mode $mean $count $reference]
        }
        # skew and port skew
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        set offsets {}
        set worst 0.0
        set on_ports 0
        dict for {pin latency} $latencies {
            set offset [expr {$latency - $mean}]
            set on_port [dict exists $ports $pin]
            lappend offsets [list [expr {abs($offset)}] $pin $latency $offset $on_port]
            if {$on_port} {
                incr on_ports
                set worst [expr {max($worst, abs($offset))}]
            }
        }
        dict set figures registers_${name}_$mode $count
        dict set figures clock_arrival_${name}_${mode}_ns $mean
        dict set figures clock_skew_${name}_${mode}_ns $spread
        dict set figures port_registers_${name}_$mode $on_ports
        dict set figures port_skew_${name}_${mode}_ns $worst
        set clock_skew [expr {max($clock_skew, $spread)}]
        set port_skew [expr {max($port_skew, $worst)}]
        foreach row [lrange [lsort -real -decreasing -index 0 $offsets] 0 9] {
            lappend farthest [list $mode $name {*}[lrange $row 1 end]]
        }
    }
}
set_mode func
dict set figures clock_skew_ns $clock_skew
dict set figures port_skew_ns $port_skew

# SLACK
dict for {mode scene} $scenes {
    dict set figures setup_slack_${mode}_ns [sta::worst_slack -max -corner $scene]
    dict set figures hold_slack_${mode}_ns [sta::worst_slack -min -corner $scene]
}

# CLOCK CELLS
# The ring clock is walked first, so that the clock mux and the ring
# segment's tree count under it, as in mode func.
set block [ord::get_db_block]
set visited {}                  ;# each cell counts under the first clock to reach it
set clock_cells {}
set clock_kinds {}
foreach port [lreverse $clock_ports] {
    set nets [list [[$block findBTerm $port] getNet]]
    set level 0
    while {[llength $nets] > 0} {
        incr level
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [$master isBlock] || [is_flop $master] || [is_scan_flop $master]} {
                    continue
                }
                if {[dict exists $visited [$inst getName]]} {
                    continue
                }
                dict set visited [$inst getName] 1
                set cell [string range [$master getName] [string length $cell_prefix] end]
                if {[is_repeater $master]} {
                    set kind buffer
                } elseif {[regexp {dlclkp} $cell]} {
                    set kind gate
                } elseif {[regexp {^mux} $cell]} {
                    set kind mux
                } else {
                    set kind other
                }
                dict incr clock_kinds $kind
                dict incr clock_cells [list $port $level $kind $cell]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
}
# buffers by master
set buffer_masters {}
dict for {key count} $clock_cells {
    lassign $key port level kind cell
    if {$kind eq "buffer"} {
        dict incr buffer_masters $cell $count
    }
}
foreach cell [lsort [dict keys $buffer_masters]] {
    dict set figures clock_buffers_$cell [dict get $buffer_masters $cell]
}
foreach kind {buffer gate mux other} {
    dict set figures clock_cells_$kind [expr {[dict exists $clock_kinds $kind] ? [dict get $clock_kinds $kind] : 0}]
}

# HOLD CELLS
# Hold repair names its cells hold* and puts in plain buffers as well as
# delay cells. Some port buffers carry delay-cell masters under their own
# names, so a count by master is a different figure.
set hold_prefix hold
set hold_names {}
set hold_masters 0
set renamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match $hold_prefix* $name]} {
        lappend hold_names $inst
    }
    foreach pattern $hold_cells {
        if {[string match $pattern $master]} {
            incr hold_masters
            if {![string match $hold_prefix* $name]} {
                dict set renamed $name $inst
            }
            break
        }
    }
}

# Each hold cell counts once, by the first load on its output net in the
# database's order, which reproduces the counts of release 1.0. The second
# count takes every kind of load a cell drives.
set first_load {}
set any_load {}
set mixed 0
foreach inst $hold_names {
    set kinds {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match $hold_prefix* [$load getName]]} {
                lappend kinds hold
            } elseif {$pin eq "SCD"} {
                lappend kinds scan
            } elseif {$pin eq "D" && ([is_flop [$load getMaster]] || [is_scan_flop [$load getMaster]])} {
                lappend kinds data
            } else {
                lappend kinds other
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend kinds port
        }
    }
    if {[llength $kinds] == 0} {
        fail "hold cell [$inst getName] drives nothing"
    }
    dict incr first_load [lindex $kinds 0]
    foreach kind [lsort -unique $kinds] {
        dict incr any_load $kind
    }
    if {[llength [lsort -unique $kinds]] > 1} {
        incr mixed
    }
}
set load_kinds {hold data scan other port}
dict set figures hold_cells [llength $hold_names]
foreach kind $load_kinds {
    dict set figures hold_cells_to_$kind [expr {[dict exists $first_load $kind] ? [dict get $first_load $kind] : 0}]
}
dict set figures hold_cells_mixed_loads $mixed
dict set figures hold_master_cells $hold_masters
dict set figures hold_master_cells_other_names [dict size $renamed]

# Port behind a net, through buffers and delay cells
proc sources_through_repeaters {net} {
    for {set step 0} {$step < 20} {incr step} {
        if {[llength [$net getBTerms]] > 0} {
            return [$net getBTerms]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater [$driver getMaster]]} {
            return {}
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
                set net [$iterm getNet]
            }
        }
    }
    return {}
}

# REPORT
file mkdir $layout_dir/clock
set report $layout_dir/clock/$corner.rpt
set channel [open $report w]
dict for {name value} $figures {
    if {[string is integer -strict $value] || ![string is double -strict $value]} {
        puts $channel "$name $value"
    } else {
        puts $channel [format "%s %.6f" $name $value]
    }
}

# tables
puts $channel "\nClock cells by level (mode func; the clock mux and the ring segment under ring_clk)"
puts $channel [format "%-9s %5s  %-7s %-18s %5s" clock level kind cell count]
foreach key [lsort -index 0 [lsort -index 1 -integer [dict keys $clock_cells]]] {
    lassign $key port level kind cell
    puts $channel [format "%-9s %5d  %-7s %-18s %5d" $port $level $kind $cell [dict get $clock_cells $key]]
}

puts $channel "\nHold cells by master"
set by_master {}
foreach inst $hold_names {
    dict incr by_master [string range [[$inst getMaster] getName] [string length $cell_prefix] end]
}
foreach cell [lsort [dict keys $by_master]] {
    puts $channel [format "%-22s %5d" $cell [dict get $by_master $cell]]
}

puts $channel "\nHold cells by load (first load on the net; any load of the kind)"
puts $channel [format "%-8s %6s %6s" load first any]
foreach kind $load_kinds {
    set first [expr {[dict exists $first_load $kind] ? [dict get $first_load $kind] : 0}]
    set any [expr {[dict exists $any_load $kind] ? [dict get $any_load $kind] : 0}]
    puts $channel [format "%-8s %6d %6d" $kind $first $any]
}

puts $channel "\nCells of the hold masters ([join $hold_cells {, }]) not named $hold_prefix*"
foreach name [lsort [dict keys $renamed]] {
    set inst [dict get $renamed $name]
    set ports {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            sinks_through_repeaters [$iterm getNet] reached
        } else {
            set reached [sources_through_repeaters [$iterm getNet]]
        }
        foreach bterm $reached {
            lappend ports [$bterm getName]
        }
    }
    puts $channel [format "%-18s %-22s %s" $name \
        [string range [[$inst getMaster] getName] [string length $cell_prefix] end] [join $ports " "]]
}

puts $channel "\nRegisters farthest from the mean arrival (ns)"
puts $channel [format "%-6s %-9s %-56s %9s %8s %s" mode clock pin latency offset port]
foreach row $farthest {
    lassign $row mode name pin latency offset on_port
    puts $channel [format "%-6s %-9s %-56s %9.4f %8.4f %s" $mode $name $pin $latency $offset \
        [expr {$on_port ? "yes" : "no"}]]
}
close $channel
puts "wrote $report"
