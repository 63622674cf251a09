source flow/settings.tcl
source flow/common.tcl

# One corner a session, because with several corners loaded the fast view
# takes the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set view_corners {
    ss_100C_1v60 slow
    tt_025C_1v80 typical
    ff_n40C_1v95 fast
}
if {![dict exists $view_corners $corner]} {
    fail "no view for corner $corner"
}
set main_corner ss_100C_1v60
set cell_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__$corner.lib]
set prefix $handoff_dir/${design}_$corner

# READ
read_db $layout_dir/final.odb
set_thread_count $threads
read_liberty $cell_lib
read_liberty $sram_lib
set block [ord::get_db_block]

# PARASITICS
set view_corner [dict get $view_corners $corner]
extract_corners $handoff_dir/run/$corner $view_corner
file rename -force $handoff_dir/run/${corner}_$view_corner.spef $prefix.spef
read_spef $prefix.spef

# TIMING MODEL
# The constraints are read after the parasitics, so that the port budgets
# refer to the register nearest the mean arrival on the routed wires. The
# copy has no set_driving_cell, which the model would count into every arc
# through the driver of clk.
set ::clock_tree_built 1
read_checked_sdc $handoff_dir/run/func_views.sdc
write_timing_model -library_name ${design}_$corner $prefix.lib

# CLOCK INSERTION
# Mean arrival at the registers as the port budgets count it, from the
# clock pins without a driver.
set channel [open ${prefix}_clocks.rpt w]
foreach clock {clk ring_clk} {
    puts $channel [format "%s mean arrival at the registers: %.3f ns" $clock [mean_clock_arrival $clock]]
}
close $channel
tee -quiet -append -file ${prefix}_clocks.rpt {report_clock_latency -digits 3}

foreach file [list $prefix.lib $prefix.spef ${prefix}_clocks.rpt] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "$file was not written"
    }
}
puts "wrote the $corner views in $handoff_dir"
if {$corner ne $main_corner} {
    exit
}

# NETLISTS
# Taps and fill hold no devices, so both netlists leave them out as the
# routed netlist does.
set removed [concat [list $tap_master] $fill_cells]
write_verilog -remove_cells $removed $handoff_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $removed $handoff_dir/${design}_pwr.v
foreach pin {VPWR VGND vccd1 vssd1} {
    if {[catch {exec grep -q -F ".${pin}(" $handoff_dir/${design}_pwr.v}]} {
        fail "${design}_pwr.v connects no $pin pin"
    }
}

# CONSTRAINTS
# Both modes as the block's own constraints, with the driver and the
# reference pins of the port budgets written out, so that the files need
# no helper script.
read_spef -name routed $prefix.spef
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [list $cell_lib $sram_lib] -spef routed
    read_checked_sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
    write_sdc -mode $mode $handoff_dir/${design}_$mode.sdc
    if {[catch {exec grep -c -- -reference_pin $handoff_dir/${design}_$mode.sdc} count] || $count == 0} {
        fail "${design}_$mode.sdc has no port budget against a register"
    }
}

# SCAN CHAINS
# Each chain is followed from scan_in[i] through the SCD pins to scan_out[i].
set channel [open $handoff_dir/${design}_scan_chains.rpt w]
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set length 0
    while 1 {
        set next {}
        foreach sink [sinks_through_repeaters $net ports] {
            if {[[$sink getMTerm] getName] eq "SCD"} {
                lappend next $sink
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1 || $length > [llength [$block getInsts]]} {
            fail "chain $chain forks or loops at [[[lindex $next 0] getInst] getName]"
        }
        incr length
        set output [[lindex $next 0] getInst]
        if {[$output findITerm Q] eq "NULL"} {
            fail "[$output getName] ends chain $chain without a Q output"
        }
        set net [[$output findITerm Q] getNet]
    }
    if {"$scan_out_port\[$chain\]" ni [lmap port $ports {$port getName}]} {
        fail "chain $chain does not end on $scan_out_port\[$chain\]"
    }
    puts $channel "chain $chain: $scan_in_port\[$chain\] to $scan_out_port\[$chain\], $length flops"
    incr total $length
}
puts $channel "total: $total flops in $scan_chains chains"
close $channel

# ABSTRACT
# The abstract keeps the block's own shapes within the width of the west
# margin from every edge, so that the chip can reach the pins and the ends
# of the met5 supply straps, and closes every layer over the rest.
set edge_detail $margin_x
write_abstract_lef -edge_detail $edge_detail $handoff_dir/$design.lef

# ABSTRACT CHECK
# The interface specification's port table gives every signal pin with its
# direction, width and edge.
proc specified_ports {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {\nPorts\n-+\n(.*?)\nPort timing\n} $text -> table]} {
        fail "$path has no port table"
    }
    set ports {}
    foreach {row name direction width edge} [regexp -all -inline \
            {\* - ``(\w+)``\s+- (in|out)\s+- (\d+)\s+- (\w+)} $table] {
        if {$width == 1} {
            dict set ports $name [list $direction $edge]
            continue
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            dict set ports "$name\[$bit\]" [list $direction $edge]
        }
    }
    return $ports
}

proc read_abstract {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set header {}
    set pins {}
    set obstructions {}
    set pin {}
    set layer {}
    set in_obstruction 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { dict set header name [lindex $words 1] }
            CLASS { dict set header class [lindex $words 1] }
            SIZE { dict set header size [list [lindex $words 1] [lindex $words 3]] }
            PIN {
                set pin [lindex $words 1]
                dict set pins $pin {direction {} use {} antenna {} rects {}}
            }
            DIRECTION { dict set pins $pin direction [lindex $words 1] }
            USE { dict set pins $pin use [lindex $words 1] }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                dict set pins $pin antenna [lindex $words 0]
            }
            OBS { set in_obstruction 1 }
            LAYER { set layer [lindex $words 1] }
            RECT {
                set box [lrange $words 1 4]
                if {$in_obstruction} {
                    dict lappend obstructions $layer $box
                } else {
                    set rects [dict get $pins $pin rects]
                    dict set pins $pin rects [lappend rects [list $layer {*}$box]]
                }
            }
            END {
                if {$in_obstruction} {
                    set in_obstruction [expr {[llength $words] > 1}]
                } elseif {[lindex $words 1] eq $pin} {
                    set pin {}
                }
            }
        }
    }
    return [dict merge $header [dict create pins $pins obstructions $obstructions]]
}

# Covered area of the box by the union of the rectangles, by x slabs.
proc covered_area {rects box} {
    lassign $box left bottom right top
    set clipped {}
    set edges [list $left $right]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set x1 [expr {max($x1, $left)}]
        set x2 [expr {min($x2, $right)}]
        set y1 [expr {max($y1, $bottom)}]
        set y2 [expr {min($y2, $top)}]
        if {$x1 < $x2 && $y1 < $y2} {
            lappend clipped [list $x1 $y1 $x2 $y2]
            lappend edges $x1 $x2
        }
    }
    set edges [lsort -real -unique $edges]
    set area 0.0
    foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
        set spans {}
        foreach rect $clipped {
            if {[lindex $rect 0] <= $x1 && [lindex $rect 2] >= $x2} {
                lappend spans [list [lindex $rect 1] [lindex $rect 3]]
            }
        }
        set reach -1e9
        set length 0.0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y1 y2
            if {$y2 > $reach} {
                set length [expr {$length + $y2 - max($y1, $reach)}]
                set reach $y2
            }
        }
        set area [expr {$area + ($x2 - $x1) * $length}]
    }
    return $area
}

proc overlaps {rects box} {
    lassign $box left bottom right top
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
            return 1
        }
    }
    return 0
}

set abstract [read_abstract $handoff_dir/$design.lef]
set ports [specified_ports doc/interface.rst]
set faults {}
set width [microns [[$block getDieArea] dx]]
set height [microns [[$block getDieArea] dy]]
set edge_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal \
    south $pin_layer_vertical north $pin_layer_vertical]
set pin_rows {}

# Outline
if {[dict get $abstract name] ne $design || [dict get $abstract class] ne "BLOCK"} {
    lappend faults "the abstract is not the block $design"
}
lassign [dict get $abstract size] lef_width lef_height
if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
    lappend faults "outline $lef_width x $lef_height, die $width x $height"
}

# Signal pins
set lef_pins [dict get $abstract pins]
dict for {name spec} $ports {
    lassign $spec direction edge
    if {![dict exists $lef_pins $name]} {
        lappend faults "$name is missing"
        continue
    }
    set pin [dict get $lef_pins $name]
    set lef_direction [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]
    if {[dict get $pin direction] ne $lef_direction} {
        lappend faults "$name is [dict get $pin direction], not $lef_direction"
    }
    set antenna [expr {$direction eq "in" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
    if {[dict get $pin antenna] ne $antenna} {
        lappend faults "$name has no $antenna"
    }
    set rects [dict get $pin rects]
    if {[llength $rects] != 1} {
        lappend faults "$name has [llength $rects] shapes, not one"
        continue
    }
    lassign [lindex $rects 0] layer x1 y1 x2 y2
    if {$layer ne [dict get $edge_layers $edge]} {
        lappend faults "$name is on $layer, not [dict get $edge_layers $edge]"
    }
    set touches [dict create west [expr {$x1 == 0}] east [expr {abs($x2 - $width) < 0.001}] \
        south [expr {$y1 == 0}] north [expr {abs($y2 - $height) < 0.001}]]
    if {![dict get $touches $edge] || $x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
        lappend faults "$name at ($x1 $y1 $x2 $y2) is not on the $edge edge"
    }
    set along [expr {$edge in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
    lappend pin_rows [list $name $direction $edge $layer [format %.3f $along]]
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $ports $name] && $name ni {VDD VSS}} {
        lappend faults "$name is not in the interface specification"
    }
}

# Supply pins
# Every strap must be open to the chip's met5 at one end or both.
set met5_obstructions [dict get $abstract obstructions met5]
set straps {}
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $name]} {
        lappend faults "$name is missing"
        continue
    }
    if {[dict get $lef_pins $name use] ne $use} {
        lappend faults "$name is not USE $use"
    }
    set rects [dict get $lef_pins $name rects]
    if {[llength $rects] == 0} {
        lappend faults "$name has no shapes"
    }
    foreach rect $rects {
        lassign $rect layer x1 y1 x2 y2
        if {$layer ne "met5"} {
            lappend faults "$name has a shape on $layer"
            continue
        }
        set ends {}
        if {![overlaps $met5_obstructions [list 0 $y1 $x1 $y2]]} {
            lappend ends west
        }
        if {![overlaps $met5_obstructions [list $x2 $y1 $width $y2]]} {
            lappend ends east
        }
        if {[llength $ends] == 0} {
            lappend faults "$name strap at y $y1 to $y2 is closed at both ends"
        }
        lappend straps [list $name $x1 $y1 $x2 $y2 [join $ends +]]
    }
}

# Obstructions
# Each routing layer is closed over the die less the detailed margin.
set inner [list $edge_detail $edge_detail [expr {$width - $edge_detail}] [expr {$height - $edge_detail}]]
set inner_area [expr {($width - 2 * $edge_detail) * ($height - 2 * $edge_detail)}]
foreach layer {met1 met2 met3 met4 met5} {
    set rects {}
    if {[dict exists $abstract obstructions $layer]} {
        set rects [dict get $abstract obstructions $layer]
    }
    set share [expr {[covered_area $rects $inner] / $inner_area}]
    if {$share < 0.9999} {
        lappend faults [format "%s obstructions cover %.4f%% of the inner die" $layer [expr {100 * $share}]]
    }
}

set channel [open $handoff_dir/${design}_pins.csv w]
puts $channel "name,direction,edge,layer,position_um"
foreach row [lsort -dictionary -index 0 $pin_rows] {
    puts $channel [join $row ,]
}
close $channel
set channel [open $handoff_dir/${design}_supply.csv w]
puts $channel "name,layer,x1_um,y1_um,x2_um,y2_um,open_ends"
foreach strap [lsort -real -index 2 $straps] {
    puts $channel [join [linsert $strap 1 met5] ,]
}
close $channel

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "abstract fault: $fault"
    }
    fail "[llength $faults] faults in $design.lef"
}
puts "abstract: [dict size $ports] signal pins on their edges and layers, [llength $straps] supply straps on met5, routing layers closed"
