source flow/settings.tcl
source flow/common.tcl

# CLOCK NETS ABOVE THE LEAVES
# The tree is traced from the clock ports through buffers, inverters, clock
# gates and the clock mux. A net whose loads are all such cells is above the
# leaf level. Any other load (a register, a macro) makes it a leaf net.
proc passes_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_repeater $master]} {
        return 1
    }
    if {[regexp {__s?dlclkp_} $name] && $pin eq "CLK"} {
        return 1
    }
    return [expr {[regexp {__mux2_} $name] && $pin in {A0 A1}}]
}

proc clock_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port $::clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "clock port $port has no net"
        }
        lappend nets [$bterm getNet]
    }
    set found {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $found $net]} {
            continue
        }
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![passes_clock $iterm]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

proc is_trunk {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![passes_clock $iterm]} {
            return 0
        }
    }
    return 1
}

proc trunk_nets {} {
    set trunks {}
    foreach net [clock_nets] {
        if {[is_trunk $net]} {
            lappend trunks $net
        }
    }
    return $trunks
}

# WIRE SEGMENTS
# Each straight piece of a net's wire as {layer width x1 y1 x2 y2}. A path
# under a rule of the net's non-default rule has that rule's width, and one
# without (a taper) has the layer's own width. Vias and patches are left out.
proc wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set layer NULL
    set rule NULL
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
            $op == $odb::dbWireDecoder_SHORT} {
            set layer [$decoder getLayer]
            set rule NULL
            set last {}
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ?
                [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $last] == 2 && $point ne $last} {
                set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
                lappend segments [list $layer $width {*}$last {*}$point]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set other [expr {[[$via getTopLayer] getName] eq [$layer getName] ?
                [$via getBottomLayer] : [$via getTopLayer]}]
            if {$rule ne "NULL"} {
                set ndr [$net getNonDefaultRule]
                set rule [expr {$ndr eq "NULL" ? "NULL" : [$ndr getLayerRule $other]}]
            }
            set layer $other
        } elseif {$op ni [list $odb::dbWireDecoder_RECT $odb::dbWireDecoder_ITERM \
                              $odb::dbWireDecoder_BTERM]} {
            error "[$net getName]: wire opcode $op is not understood"
        }
    }
    return $segments
}

# A pin stub is a piece off the trunk layers or under the least width, at
# most stub_length long, with an end within stub_reach of a pin of its net:
# the drop from met4 to a cell pin, its jogs, the end of a trunk that tapers
# into the pin, or the whole wire between two buffers that stand side by
# side.
proc pin_boxes {net} {
    set reach [dbu $::stub_reach]
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $boxes
}

proc near_pin {x y boxes} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

# COVERAGE
# {counted good faults stubs} of one net in database units: the wire
# outside the pin stubs, the part of it on the trunk layers at the trunk
# width, a line for each piece that falls short, and {length layer} for
# each pin stub. A net of pin stubs alone counts no wire.
proc trunk_coverage {net} {
    set tech [[ord::get_db] getTech]
    set min_width {}
    foreach name [split $::trunk_layers -] {
        dict set min_width $name [[$tech findLayer $name] getWidth]
    }
    set boxes [pin_boxes $net]
    set counted 0
    set good 0
    set faults {}
    set stubs {}
    foreach segment [wire_segments $net] {
        lassign $segment layer width x1 y1 x2 y2
        set name [$layer getName]
        set double [expr {[dict exists $min_width $name] &&
                          $width >= $::trunk_width_factor * [dict get $min_width $name]}]
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {!$double && $length <= [dbu $::stub_length] &&
            ([near_pin $x1 $y1 $boxes] || [near_pin $x2 $y2 $boxes])} {
            lappend stubs [list $length $name]
            continue
        }
        incr counted $length
        if {$double} {
            incr good $length
        } else {
            lappend faults [format "%s: %.2f um on %s at %.3f um wide from (%.2f %.2f) to (%.2f %.2f)" \
                [$net getName] [microns $length] $name [microns $width] \
                [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
        }
    }
    return [list $counted $good $faults $stubs]
}

# The flow scripts take the procs alone.
if {[info exists trunk_procs_only]} {
    return
}

# READ
set def_file $layout_dir/final.def
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}
if {![file readable $def_file]} {
    fail "can't read $def_file"
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

# REPORT
set trunks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [trunk_nets]]
if {[llength $trunks] == 0} {
    fail "no clock net above the leaf level in $def_file"
}
set report_file [file rootname $def_file].trunk.rpt
set report [open $report_file w]
puts $report [format "%-40s %12s %12s %8s" net wire_um trunk_um share]
set total_counted 0
set total_good 0
set faults {}
set stub_count 0
set stub_total 0
set longest_stub {0 - -}
foreach net $trunks {
    lassign [trunk_coverage $net] counted good net_faults stubs
    foreach stub $stubs {
        lassign $stub length layer
        incr stub_count
        incr stub_total $length
        if {$length > [lindex $longest_stub 0]} {
            set longest_stub [list $length [$net getName] $layer]
        }
    }
    if {$counted == 0} {
        puts $report [format "%-40s %12s %12s %8s" [$net getName] - - "stubs"]
    } else {
        puts $report [format "%-40s %12.2f %12.2f %7.2f%%" [$net getName] [microns $counted] [microns $good] \
            [expr {100.0 * $good / $counted}]]
    }
    incr total_counted $counted
    incr total_good $good
    lappend faults {*}$net_faults
}
if {$total_counted == 0} {
    fail "no wire of the clock nets above the leaf level lies outside the pin stubs"
}
set total_share [expr {100.0 * $total_good / $total_counted}]
puts $report [format "%-40s %12.2f %12.2f %7.2f%%" total [microns $total_counted] [microns $total_good] $total_share]
lassign $longest_stub stub_longest stub_net stub_layer
set stub_line "no pin stubs set aside"
if {$stub_count > 0} {
    set stub_line [format "%d pin stubs set aside, %.2f um in all, the longest %.2f um on %s in %s" \
        $stub_count [microns $stub_total] [microns $stub_longest] $stub_layer $stub_net]
}
puts $report $stub_line
foreach fault $faults {
    puts $report "short of the rule: $fault"
}
close $report

puts [format "trunk: %d clock nets above the leaf level, %.2f um of wire, %.3f%% on %s at %d times the least width" \
    [llength $trunks] [microns $total_counted] $total_share $trunk_layers $trunk_width_factor]
puts "trunk: $stub_line"
foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {[llength $faults] > 0} {
    puts "FAIL trunk: [llength $faults] pieces short of the rule, listed in $report_file"
    exit 1
}
puts "PASS trunk: the clock nets above the leaf level are wholly on $trunk_layers at the trunk width,\
    pin stubs aside (table in $report_file)"
