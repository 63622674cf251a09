source flow/settings.tcl
source flow/common.tcl

set def_file $layout_dir/place.def
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}
set limits_file [expr {$outline eq "base" ? "signoff/tcm_decoder.limits.toml" : "signoff/tcm_decoder_$outline.limits.toml"}]
set tolerance 0.005             ;# outline ratios and the utilization rule
if {[info exists ::env(CHECK_UTILIZATION)]} {
    set utilization $::env(CHECK_UTILIZATION)
}

foreach file [list $def_file $netlist $limits_file] {
    if {![file readable $file]} {
        fail "can't read $file"
    }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]

# Each check runs apart, and one that stops on an error counts as failed.
set passed 0
set failed 0
proc check {name body} {
    if {[catch {uplevel 1 $body} result]} {
        puts "FAIL $name: $result"
        incr ::failed
    } else {
        puts "PASS $name: $result"
        incr ::passed
    }
}

proc box_text {box} {
    return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
check outline {
    set die_ratio [expr {[$die dx] / double([$die dy])}]
    set core_ratio [expr {[$core dx] / double([$core dy])}]
    foreach {what ratio} [list die $die_ratio core $core_ratio] {
        if {abs($ratio / $aspect_ratio - 1) > $tolerance} {
            error [format "%s is %.4f:1, not %.1f:1" $what $ratio $aspect_ratio]
        }
    }
    format "die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um (%.4f:1)" \
        [microns [$die dx]] [microns [$die dy]] $die_ratio \
        [microns [$core dx]] [microns [$core dy]] $core_ratio
}

# The rule is taken from the synthesized netlist, every flop at the area of
# its scan flop, so that the cells added by layout don't count.
check utilization {
    set channel [open $netlist]
    set area 0.0
    set count 0
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} {
            continue
        }
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            continue
        }
        if {[is_flop $master]} {
            set master [scan_master $master]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr count
    }
    close $channel
    if {$count == 0} {
        error "no cells read from $netlist"
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set start [expr {$area / $core_area}]
    if {abs($start / $utilization - 1) > $tolerance} {
        error [format "the netlist fills %.2f%% of the core, not %.1f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
    }
    set placed 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    format "%d cells and macros of the netlist fill %.2f%% of the core (%s outline, %.1f%%), the placed design %.2f%%" \
        $count [expr {100 * $start}] $outline [expr {100 * $utilization}] [expr {100 * $placed / $core_area}]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

check macro_count {
    set expected [expr {[llength $macro_paths] / 2}]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $sram_master} {
            error "[$inst getName] is a [[$inst getMaster] getName]"
        }
    }
    if {[llength $macros] != $expected} {
        error "[llength $macros] macros, the floorplan has $expected"
    }
    format "%d macros of %s" [llength $macros] $sram_master
}

check macro_legality {
    set grid [[$db getTech] getManufacturingGrid]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "[$inst getName] at [box_text $box] is off the $grid nm grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "[$inst getName] at [box_text $box] is outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "[$inst getName] is [$inst getPlacementStatus]"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    format "on the grid, inside the core, fixed, apart"
}

# Rows of macros from west to east, north and south of the middle, and
# the turned macros of the column from north to south
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_macros(north) {}
set row_macros(south) {}
set column_macros {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box dx] < [$box dy]} {
        lappend column_macros [list $inst [$box yMin]]
        continue
    }
    set side [expr {[$box yMin] + [$box yMax] > 2 * $middle ? "north" : "south"}]
    lappend row_macros($side) [list $inst [$box xMin]]
}
foreach side {north south} {
    set row_macros($side) [lmap entry [lsort -integer -index 1 $row_macros($side)] {lindex $entry 0}]
}
set column_macros [lmap entry [lsort -integer -decreasing -index 1 $column_macros] {lindex $entry 0}]
set row_plan(north) $north_row
set row_plan(south) $south_row
set allowed(north) {R0 MY}
set allowed(south) {MX R180}

check macro_order {
    foreach side {north south} {
        set expected [expr {[llength $row_plan($side)] / 2}]
        if {[llength $row_macros($side)] != $expected} {
            error "[llength $row_macros($side)] macros in the $side row, not $expected"
        }
        foreach {label orient} $row_plan($side) inst $row_macros($side) {
            set path [dict get $macro_paths $label]
            if {[string first "$path." [string map {/ .} [$inst getName]]] != 0} {
                error "[$inst getName] stands where $label ($path) belongs"
            }
        }
    }
    if {[llength $column_macros] != [llength $macro_column] / 2} {
        error "[llength $column_macros] turned macros, the column has [expr {[llength $macro_column] / 2}]"
    }
    foreach {label orient} $macro_column inst $column_macros {
        set path [dict get $macro_paths $label]
        if {[string first "$path." [string map {/ .} [$inst getName]]] != 0} {
            error "[$inst getName] stands where $label ($path) belongs in the column"
        }
    }
    set text [format "north %s, south %s" \
        [join [dict keys [dict create {*}$north_row]]] [join [dict keys [dict create {*}$south_row]]]]
    if {[llength $macro_column] > 0} {
        append text ", column " [join [dict keys [dict create {*}$macro_column]]]
    }
    set text
}

check macro_orientation {
    foreach side {north south} {
        foreach {label orient} $row_plan($side) inst $row_macros($side) {
            set actual [$inst getOrient]
            if {$actual ni $allowed($side)} {
                error "$label [$inst getName] is $actual, the $side row takes [join $allowed($side) { or }]"
            }
            if {$actual ne $orient} {
                error "$label [$inst getName] is $actual, not $orient"
            }
        }
    }
    set text "port-0 edges face the band (north R0/MY, south MX/R180)"

    # In the column, data pins face west and control pins face the opening
    # between the two macros.
    foreach {label orient} $macro_column inst $column_macros {
        if {[$inst getOrient] ne $orient} {
            error "$label [$inst getName] is [$inst getOrient], not $orient"
        }
    }
    foreach inst $column_macros facing [lrange {south north} 0 [llength $column_macros]-1] {
        set box [$inst getBBox]
        set data [[$inst findITerm {dout0[0]}] getBBox]
        set control [[$inst findITerm csb0] getBBox]
        if {[$data xMin] != [$box xMin]} {
            error "the port-0 data pins of [$inst getName] don't face west"
        }
        set edge [expr {$facing eq "south" ? [$box yMin] : [$box yMax]}]
        if {[$control yMin] != $edge && [$control yMax] != $edge} {
            error "the control pins of [$inst getName] don't face the opening"
        }
    }
    if {[llength $column_macros] == 2} {
        lassign [lmap inst $column_macros {$inst getBBox}] north_box south_box
        if {[$north_box xMin] != [$south_box xMin]} {
            error "the column's macros don't line up"
        }
        append text [format ", column data pins west and control pins facing the %.2f um opening" \
            [microns [expr {[$north_box yMin] - [$south_box yMax]}]]]
    }
    set text
}

check macro_gaps {
    set least_gap ""
    set least_edge ""
    foreach side {north south} {
        set row $row_macros($side)
        set first [[lindex $row 0] getBBox]
        set last [[lindex $row end] getBBox]
        set edges [list [expr {[$first xMin] - [$core xMin]}] [expr {[$core xMax] - [$last xMax]}]]
        foreach inst $row {
            set box [$inst getBBox]
            lappend edges [expr {$side eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        }
        foreach edge $edges {
            if {[microns $edge] < $edge_gap} {
                error [format "%s row: %.2f um to the core edge, under %.1f um" $side [microns $edge] $edge_gap]
            }
            if {$least_edge eq "" || $edge < $least_edge} {
                set least_edge $edge
            }
        }
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
            if {[microns $gap] < $back_gap} {
                error [format "%.2f um between %s and %s, under %.1f um" [microns $gap] [$left getName] [$right getName] $back_gap]
            }
            if {$least_gap eq "" || $gap < $least_gap} {
                set least_gap $gap
            }
        }
    }
    set text [format "narrowest gap %.2f um, nearest core edge %.2f um" [microns $least_gap] [microns $least_edge]]
    foreach inst $column_macros {
        set box [$inst getBBox]
        foreach edge [list [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}] [expr {[$box yMin] - [$core yMin]}]] {
            if {$edge < [$core dy] / 2 && [microns $edge] < $edge_gap} {
                error [format "%s: %.2f um to the core edge, under %.1f um" [$inst getName] [microns $edge] $edge_gap]
            }
        }
    }
    if {[llength $column_macros] > 0} {
        set row_east [expr {max([[[lindex $row_macros(north) end] getBBox] xMax], [[[lindex $row_macros(south) end] getBBox] xMax])}]
        set channel [expr {[[[lindex $column_macros 0] getBBox] xMin] - $row_east}]
        if {[microns $channel] < $control_min} {
            error [format "column channel of %.2f um, under %.0f um" [microns $channel] $control_min]
        }
        append text [format ", column channel %.2f um" [microns $channel]]
    }
    set text
}

# Gaps too narrow for tapped rows must hold no row and sit under a hard
# placement blockage.
check narrow_gaps {
    set narrow [dbu [expr {2 * $macro_halo + $tap_distance}]]
    set blocked 0
    foreach side {north south} {
        set row $row_macros($side)
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            set x1 [[$left getBBox] xMax]
            set x2 [[$right getBBox] xMin]
            if {$x2 - $x1 >= $narrow} {
                continue
            }
            set y1 [[$left getBBox] yMin]
            set y2 [[$left getBBox] yMax]
            set covered 0
            foreach blockage [$block getBlockages] {
                set box [$blockage getBBox]
                if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2 &&
                    [$box yMin] <= $y1 && [$box yMax] >= $y2} {
                    set covered 1
                }
            }
            if {!$covered} {
                error [format "no blockage over the %.2f um gap east of %s" [microns [expr {$x2 - $x1}]] [$left getName]]
            }
            foreach row_box [$block getRows] {
                set box [$row_box getBBox]
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    error "row [$row_box getName] reaches into the gap east of [$left getName]"
                }
            }
            incr blocked
        }
    }
    format "%d narrow gaps blocked and free of rows" $blocked
}

# Rows keep the halo around every macro, and no met4 strap enters the
# keep-out in front of the port-0 pins.
check keepouts {
    set halo [dbu $macro_halo]
    set rows [$block getRows]
    foreach inst $macros {
        set box [$inst getBBox]
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
                [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
                error "row [$row getName] comes within the halo of [$inst getName]"
            }
        }
    }
    set straps 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met4"} {
                    continue
                }
                incr straps
                foreach inst $macros {
                    lassign [pin_keepout $inst] left bottom right top
                    if {[$sbox xMin] < $right && [$sbox xMax] > $left && [$sbox yMin] < $top && [$sbox yMax] > $bottom} {
                        error "a met4 strap of $name at [box_text $sbox] enters the pin keep-out of [$inst getName]"
                    }
                }
            }
        }
    }
    format "%d rows clear of the %.1f um halos, %d met4 shapes clear of the pin keep-outs" \
        [llength $rows] $macro_halo $straps
}

# PINS
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} {
                lappend edges west
            } elseif {[$box xMax] == [$die xMax]} {
                lappend edges east
            } elseif {[$box yMin] == [$die yMin]} {
                lappend edges south
            } elseif {[$box yMax] == [$die yMax]} {
                lappend edges north
            } else {
                lappend edges inside
            }
            lappend edges [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return $edges
}

proc planned_edge {name} {
    foreach {edge patterns} $::pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return none
}

# The clock channel, between the two south macros that the arrangement
# names, and the opening between the column's macros
set clock_channel {}
set south_labels [dict keys [dict create {*}$south_row]]
set index [lsearch -exact $south_labels [lindex $clock_channel_macros 0]]
if {$index >= 0 && [lindex $south_labels [expr {$index + 1}]] eq [lindex $clock_channel_macros 1] &&
    [llength $row_macros(south)] == [llength $south_labels]} {
    set clock_channel [list [[[lindex $row_macros(south) $index] getBBox] xMax] \
        [[[lindex $row_macros(south) [expr {$index + 1}]] getBBox] xMin]]
}
set opening {}
if {[llength $column_macros] == 2} {
    set opening [list [[[lindex $column_macros 1] getBBox] yMax] [[[lindex $column_macros 0] getBBox] yMin]]
}

check pin_edges {
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set planned [planned_edge $name]
        set shapes [pin_edge $bterm]
        if {[llength $shapes] == 0} {
            error "$name has no pin"
        }
        foreach {edge layer x} $shapes {
            if {$edge ne $planned} {
                error "$name is on the $edge edge, planned $planned"
            }
            set wanted [expr {$edge eq "south" ? $pin_layer_vertical : $pin_layer_horizontal}]
            if {$layer ne $wanted} {
                error "$name is on $layer, not $wanted"
            }
            foreach pattern $clock_channel_pins {
                if {![string match $pattern $name]} {
                    continue
                }
                if {$clock_channel eq ""} {
                    error "no channel between [join $clock_channel_macros { and }] in the south row"
                }
                if {$x < [lindex $clock_channel 0] || $x > [lindex $clock_channel 1]} {
                    error [format "%s at x %.2f um is not in the channel between %s" $name [microns $x] \
                        [join $clock_channel_macros " and "]]
                }
            }
            if {$edge eq "east" && $east_pin_region eq "opening"} {
                set box [$bterm getBBox]
                if {$opening eq "" || [$box yMin] < [lindex $opening 0] || [$box yMax] > [lindex $opening 1]} {
                    error [format "%s at y %.2f um is not in the opening of the column" $name [microns [$box yMin]]]
                }
            }
        }
        incr count
    }
    format "%d signal pins on their edges and layers, %s in the channel between %s, east pins in the %s" \
        $count $clock_channel_pins [join $clock_channel_macros " and "] $east_pin_region
}

# ROUTING AND POWER LAYERS
check routing_layers {
    set channel [open $limits_file]
    set limits [read $channel]
    close $channel
    if {[regexp -line {^include\s*=\s*"([^"]+)"} $limits -> included]} {
        set channel [open $included]
        append limits \n [read $channel]
        close $channel
    }
    if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
        ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
        error "$limits_file gives no top_layer and top_supply_layer"
    }
    if {$signal_layers ne "met1-$top_layer"} {
        error "signal layers $signal_layers, the limits allow met1-$top_layer"
    }
    if {[lsort $power_layers] ne [lsort [list met4 $top_supply_layer]]} {
        error "power layers $power_layers, planned met4 and $top_supply_layer"
    }
    set used {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name"
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                # Via stacks carry small patches on the layers between.
                if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} {
                    continue
                }
                set layer [[$sbox getTechLayer] getName]
                if {$layer ne "met1" && $layer ni $power_layers} {
                    error "$name has a wire on $layer"
                }
                if {$layer ni $used} {
                    lappend used $layer
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $top_supply_layer} {
                        error "$name has a pin on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
    }
    format "signals %s, supply straps on %s, rails on met1, supply pins on %s" \
        $signal_layers [join [lsort [lsearch -all -inline -not $used met1]] " and "] $top_supply_layer
}

# SCAN CHAINS
set scan_flops {}
set plain_flops {}
set idle_spare_flops {}
foreach inst [$block getInsts] {
    if {[is_idle_spare $inst]} {
        if {[is_scan_flop [$inst getMaster]]} {
            lappend idle_spare_flops $inst
        }
    } elseif {[is_scan_flop [$inst getMaster]]} {
        lappend scan_flops $inst
    } elseif {[is_flop [$inst getMaster]]} {
        lappend plain_flops $inst
    }
}

check scan_chains {
    if {[llength $plain_flops] > 0} {
        error "[llength $plain_flops] flops without scan, such as [[lindex $plain_flops 0] getName]"
    }
    set first_stages [sync_first_stages]
    if {[llength $first_stages] == 0} {
        error "no synchronizer first stages found"
    }
    set seen [dict create]
    set lengths {}
    set falling_chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "$scan_in_port\[$chain\] drives nothing"
        }
        set net [$bterm getNet]
        set length 0
        set rising 0
        set last ""
        while 1 {
            set next {}
            foreach sink [sinks_through_repeaters $net ports] {
                if {[[$sink getMTerm] getName] eq "SCD"} {
                    lappend next [$sink getInst]
                }
            }
            if {[llength $next] > 1} {
                error "chain $chain forks after $length flops into [llength $next] SCD pins"
            }
            if {[llength $next] == 0} {
                set names [lmap port $ports {$port getName}]
                if {"$scan_out_port\[$chain\]" ni $names} {
                    error "chain $chain ends after $length flops without reaching $scan_out_port\[$chain\]"
                }
                break
            }
            set inst [lindex $next 0]
            if {[dict exists $seen [$inst getName]]} {
                error "chain $chain runs into [$inst getName] a second time"
            }
            dict set seen [$inst getName] $chain
            # A falling-edge register adds a shift cycle only ahead of the
            # first rising-edge flop. Further down it loses a captured bit.
            if {[$inst findITerm CLK_N] eq "NULL"} {
                incr rising
            } elseif {$rising > 0} {
                error "chain $chain has the falling-edge register [$inst getName] after $rising rising-edge flops"
            } else {
                lappend falling_chains $chain
            }
            set last $inst
            incr length
            set net [[$inst findITerm Q] getNet]
        }
        if {$last in $first_stages} {
            error "chain $chain ends on the synchronizer first stage [$last getName]"
        }
        lappend lengths $length
    }
    # The spare check takes a spare in use only if it is among these.
    set chained $seen
    set functional {}
    set spare {}
    foreach inst $scan_flops {
        if {![dict exists $seen [$inst getName]]} {
            if {[is_spare $inst]} {
                lappend spare [$inst getName]
            } else {
                lappend functional [$inst getName]
            }
        }
    }
    set missing {}
    foreach {one many names} [list "functional register" "functional registers" $functional \
                                  "spare register in use" "spare registers in use" $spare] {
        if {[llength $names] == 1} {
            lappend missing "the $one [lindex $names 0]"
        } elseif {[llength $names] > 1} {
            lappend missing "[llength $names] $many such as [lindex $names 0]"
        }
    }
    if {[llength $missing] > 0} {
        error "the chains hold [dict size $seen] of [llength $scan_flops] scan flops, missing [join $missing { and }]"
    }
    if {[dict size $seen] != [llength $scan_flops]} {
        error "the chains hold [dict size $seen] of [llength $scan_flops] scan flops"
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        error "chain lengths $lengths differ by $spread"
    }
    set text [format "%d chains of %s flops, none ending on one of %d synchronizer first stages, %d idle spare registers left out" \
        $scan_chains [join $lengths /] [llength $first_stages] [llength $idle_spare_flops]]
    if {[llength $falling_chains] > 0} {
        append text ", a falling-edge register heading chain [join [lsort -unique $falling_chains] {, }]"
    }
    set text
}

check scan_enable {
    set bterm [$block findBTerm $scan_enable_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "$scan_enable_port drives nothing"
    }
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && ![is_repeater [[$iterm getInst] getMaster]]} {
            incr direct
        }
    }
    set reached 0
    foreach sink [sinks_through_repeaters [$bterm getNet]] {
        if {[[$sink getMTerm] getName] eq "SCE"} {
            incr reached
        }
    }
    set total 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCE] ne "NULL" && ![is_idle_spare $inst]} {
            incr total
        }
    }
    if {$reached != $total} {
        error "$scan_enable_port reaches $reached of $total SCE pins"
    }
    if {$direct > $scan_enable_fanout} {
        error "$scan_enable_port drives $direct SCE pins without a buffer"
    }
    format "%s reaches all %d SCE pins through buffers" $scan_enable_port $total
}

# SPARE CELLS
# Spares are named spare_<cluster>_<function>. The share counts every
# placed standard cell but taps and fill.
set standard_cells 0
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master || [$master getName] in $fill_cells} {
        continue
    }
    incr standard_cells
    if {[is_spare $inst]} {
        lappend spares $inst
    }
}
set clusters [dict create]
set misnamed {}
foreach inst $spares {
    if {[regexp {^spare_([^_]+)_([^_]+)$} [$inst getName] -> cluster function]} {
        dict lappend clusters $cluster [list $function $inst]
    } else {
        lappend misnamed [$inst getName]
    }
}

proc box_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

check spare_share {
    if {[llength $spares] == 0} {
        error "no spare cells among $standard_cells standard cells"
    }
    lassign $spare_share least most
    set share [expr {100.0 * [llength $spares] / $standard_cells}]
    if {$share < $least || $share > $most} {
        error [format "%d spares are %.2f%% of %d standard cells, outside %.1f to %.1f%%" \
            [llength $spares] $share $standard_cells $least $most]
    }
    format "%d spares in %d clusters are %.2f%% of %d standard cells (%.1f to %.1f%%)" \
        [llength $spares] [dict size $clusters] $share $standard_cells $least $most
}

# A spare register in use passes only in a chain. A spare gate in use is
# part of an ECO's logic and is counted.
check spare_cells {
    if {[llength $misnamed] > 0} {
        error "[llength $misnamed] spares not named spare_<cluster>_<function>, such as [lindex $misnamed 0]"
    }
    if {[dict size $clusters] == 0} {
        error "no spare clusters"
    }
    set idle 0
    set stitched 0
    set gates 0
    foreach inst $spares {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            error "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {[is_idle_spare $inst]} {
            incr idle
        } elseif {![is_scan_flop [$inst getMaster]]} {
            incr gates
        } elseif {![info exists chained]} {
            error "[$inst getName] is in use, and the chains could not be traced"
        } elseif {![dict exists $chained [$inst getName]]} {
            error "[$inst getName] is in use and in no chain"
        } else {
            incr stitched
        }
    }
    set mix [dict create {*}$spare_mix tie $tie_master]
    dict for {cluster members} $clusters {
        set found [dict create]
        foreach member $members {
            lassign $member function inst
            if {![dict exists $mix $function]} {
                error "[$inst getName] is no function of the spare mix"
            }
            if {[dict exists $found $function]} {
                error "cluster $cluster has $function twice"
            }
            if {[[$inst getMaster] getName] ne [dict get $mix $function]} {
                error "[$inst getName] is a [[$inst getMaster] getName], not a [dict get $mix $function]"
            }
            dict set found $function 1
        }
        if {[dict size $found] != [dict size $mix]} {
            set lacking [lmap function [dict keys $mix] {
                if {[dict exists $found $function]} continue
                set function
            }]
            error "cluster $cluster lacks [join $lacking {, }]"
        }
    }
    format "%d clusters of the %d-cell mix, all fixed, %d idle, %d registers in use and chained, %d gates in use" \
        [dict size $clusters] [dict size $mix] $idle $stitched $gates
}

check spare_reach {
    set targets {}
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_scan_flop $master] && ![is_flop $master]} {
            continue
        }
        if {[is_spare $inst]} {
            lappend targets $inst {*}[box_center $inst]
        } else {
            lappend registers $inst
        }
    }
    if {[llength $targets] == 0} {
        error "no spare registers"
    }
    if {[llength $registers] == 0} {
        error "no registers"
    }
    set reach [dbu $spare_register_reach]
    set worst -1
    set beyond 0
    foreach inst $registers {
        lassign [box_center $inst] x y
        set nearest inf
        foreach {spare spare_x spare_y} $targets {
            set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_spare $spare
            }
        }
        if {$nearest > $reach} {
            incr beyond
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_register $inst
            set worst_spare $nearest_spare
        }
    }
    set text [format "%s is %.1f um from the nearest spare register %s" \
        [$worst_register getName] [microns $worst] [$worst_spare getName]]
    if {$beyond > 0} {
        error [format "%d of %d registers are over %.0f um from a spare register, the worst %s" \
            $beyond [llength $registers] $spare_register_reach $text]
    }
    format "%d registers within %.0f um of %d spare registers, the worst %s" \
        [llength $registers] $spare_register_reach [expr {[llength $targets] / 3}] $text
}

# Each pin group needs a cluster center near one of its pins, whichever
# cluster that is.
check spare_pins {
    set centers {}
    dict for {cluster members} $clusters {
        set x 0.0
        set y 0.0
        foreach member $members {
            lassign [box_center [lindex $member 1]] member_x member_y
            set x [expr {$x + $member_x}]
            set y [expr {$y + $member_y}]
        }
        lappend centers $cluster [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    }
    if {[llength $centers] == 0} {
        error "no spare clusters"
    }
    set reach [dbu $spare_pin_reach]
    set figures {}
    set faults {}
    foreach {group patterns} $spare_pin_groups {
        set nearest inf
        set pins 0
        foreach bterm [$block getBTerms] {
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} {
                    set matched 1
                }
            }
            if {!$matched} {
                continue
            }
            incr pins
            set box [$bterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            foreach {cluster x y} $centers {
                set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set nearest_cluster $cluster
                }
            }
        }
        if {$pins == 0} {
            error "no port matches the pin group $group ($patterns)"
        }
        lappend figures [format "%s %.1f um (%s)" $group [microns $nearest] $nearest_cluster]
        if {$nearest > $reach} {
            lappend faults [format "%s is %.1f um from the nearest cluster center (%s)" $group [microns $nearest] $nearest_cluster]
        }
    }
    if {[llength $faults] > 0} {
        error [format "%s, over %.0f um" [join $faults ", "] $spare_pin_reach]
    }
    format "nearest cluster within %.0f um of each pin group, %s" $spare_pin_reach [join $figures ", "]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
