source flow/settings.tcl
source flow/common.tcl

# READ
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $netlist
link_design $design
read_checked_sdc $func_sdc
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set_thread_count $threads

# AREA
set cell_area 0
set macro_area 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    if {[is_flop $master]} {
        set master [scan_master $master]
        incr flops
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "area: cells %.0f um2 with %d flops at scan area, macros %.0f um2, core %.0f um2" \
    $cell_area $flops $macro_area $core_area]

# OUTLINE
set site NULL
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
if {$site eq "NULL"} {
    fail "no site $site_name in the LEFs"
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
puts [format "%.1f%% rule: core %.2f x %.2f um" [expr {100 * $utilization}] $core_width $core_height]
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros $inst
    }
}
foreach {label path} $macro_paths {
    set found {}
    foreach inst $macros {
        if {[string first "$path." [string map {/ .} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "$label: [llength $found] instances of $sram_master under $path"
    }
    set macro($label) [lindex $found 0]
}
if {[llength $macros] != [llength $macro_paths] / 2} {
    fail "[llength $macros] instances of $sram_master, the floorplan has [expr {[llength $macro_paths] / 2}]"
}

# Gaps
# Gaps are whole sites. The port-1 gaps and the edge gaps are rounded up,
# and the control channels share what is left.
set master [$db findMaster $sram_master]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set core [$block getCoreArea]
set edge_dbu [expr {int(ceil([dbu $edge_gap] / double($site_dbu))) * $site_dbu}]
set back_dbu [expr {int(ceil([dbu $back_gap] / double($site_dbu))) * $site_dbu}]
set columns [expr {[llength $north_row] / 2}]

# The control edge (the left edge of the master) faces west in R0 and MX,
# east in MY and R180. Between two macros it makes a control channel or a
# port-1 gap.
proc gap_kinds {row allowed} {
    set kinds {}
    foreach {label orient} $row {
        if {$orient ni $allowed} {
            fail "$label is $orient, its row takes [join $allowed { or }]"
        }
        lappend sides [expr {$orient in {R0 MX} ? "west" : "east"}]
    }
    foreach left [lrange $sides 0 end-1] right [lrange $sides 1 end] {
        if {$left eq $right} {
            fail "neighbours in the row {$row} are not mirrored"
        }
        lappend kinds [expr {$left eq "east" ? "control" : "back"}]
    }
    return $kinds
}
set gap_kinds [gap_kinds $north_row {R0 MY}]
if {[gap_kinds $south_row {MX R180}] ne $gap_kinds} {
    fail "the north and south rows have their channels in different places"
}

# The column's macros lie on their side, so it is as wide as a macro is
# high. Its channel shares the leftover width with the control channels,
# and takes what snapping to sites leaves over.
set column_width 0
set column_channels 0
if {[llength $macro_column] > 0} {
    if {[llength $macro_column] != 4 || [lindex $macro_column 1] ne "MXR90" || [lindex $macro_column 3] ne "R270"} {
        fail "the column {$macro_column} is not a north macro in MXR90 over a south one in R270"
    }
    set column_width $macro_height
    set column_channels 1
}
set back_count [llength [lsearch -all $gap_kinds back]]
set control_count [expr {$columns - 1 - $back_count}]
set spare [expr {[$core dx] - 2 * $edge_dbu - $columns * $macro_width - $back_count * $back_dbu - $column_width}]
set control_dbu [expr {($spare / ($control_count + $column_channels) / $site_dbu) * $site_dbu}]
if {[microns $control_dbu] < $control_min} {
    fail [format "control channels of %.2f um, under %.0f um" [microns $control_dbu] $control_min]
}
puts [format "channels: control %.2f um, port-1 %.2f um, edge %.2f um" \
    [microns $control_dbu] [microns $back_dbu] [microns $edge_dbu]]

set south_y [expr {[$core yMin] + int(ceil([dbu $edge_gap] / double($row_dbu))) * $row_dbu}]
set north_y [expr {[$core yMin] + (([$core dy] - [dbu $edge_gap] - $macro_height) / $row_dbu) * $row_dbu}]

# Placement
set x [expr {[$core xMin] + $edge_dbu}]
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x $x
    set x [expr {$x + $macro_width}]
    if {$column < $columns - 1} {
        set x [expr {$x + ([lindex $gap_kinds $column] eq "control" ? $control_dbu : $back_dbu)}]
    }
}
set rows_east $x
set placements {}
foreach row [list $north_row $south_row] y [list $north_y $south_y] {
    foreach {label orient} $row x $column_x {
        lappend placements $label $orient $x $y
    }
}
if {[llength $macro_column] > 0} {
    set stack_x [expr {[$core xMax] - $edge_dbu - $column_width}]
    set column_channel [expr {$stack_x - $rows_east}]
    if {[microns $column_channel] < $control_min} {
        fail [format "column channel of %.2f um, under %.0f um" [microns $column_channel] $control_min]
    }

    # The met4 pieces of a turned macro's ring run east-west, and their own
    # met5 straps run on into the column channel, beside the core's met5
    # straps. Each macro moves away from the core edge, a row at a time,
    # until both ends of its ring lie in gaps between the core straps.
    set ring_pieces {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "met4"} {
                    lappend ring_pieces [list [$box xMin] [$box xMax]] \
                        [list [expr {$macro_width - [$box xMax]}] [expr {$macro_width - [$box xMin]}]]
                }
            }
        }
    }
    set strap_step [dbu [expr {$met5_pitch / 2}]]
    set strap_start [expr {[$core yMin] + [dbu $met5_offset] - [dbu $met5_width] / 2}]
    proc ring_clear {y} {
        upvar 1 ring_pieces pieces strap_step step strap_start start
        set space [dbu $::ring_strap_space]
        set width [dbu $::met5_width]
        foreach piece $pieces {
            set low [expr {$y + [lindex $piece 0] - $space}]
            set high [expr {$y + [lindex $piece 1] + $space}]
            set first [expr {$start + (($low - $start) / $step) * $step}]
            for {set strap $first} {$strap < $high} {incr strap $step} {
                if {$strap + $width > $low} {
                    return 0
                }
            }
        }
        return 1
    }
    set stack_south_y $south_y
    while {![ring_clear $stack_south_y]} {
        incr stack_south_y $row_dbu
    }
    set stack_north_y [expr {[$core yMin] + (([$core dy] - [dbu $edge_gap] - $macro_width) / $row_dbu) * $row_dbu}]
    while {![ring_clear $stack_north_y]} {
        incr stack_north_y -$row_dbu
    }
    lassign $macro_column north_label north_orient south_label south_orient
    lappend placements $north_label $north_orient $stack_x $stack_north_y $south_label $south_orient $stack_x $stack_south_y
    set opening_low [expr {$stack_south_y + $macro_width}]
    set opening_high $stack_north_y
    puts [format "column: channel %.2f um, opening %.2f um from %.2f to %.2f um" [microns $column_channel] \
        [microns [expr {$opening_high - $opening_low}]] [microns $opening_low] [microns $opening_high]]
}
foreach {label orient x y} $placements {
    set inst $macro($label)
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "macro %-3s %-28s %-5s at %9.3f %9.3f" $label [$inst getName] $orient [microns $x] [microns $y]]
}
check_macros

# Blockages
# A gap too narrow for tapped rows on both sides of the halos gets a hard
# placement blockage over the full macro height.
set narrow_dbu [expr {2 * [dbu $macro_halo] + [dbu $tap_distance]}]
foreach side {north south} y [list $north_y $south_y] {
    for {set column 0} {$column < $columns - 1} {incr column} {
        set left [expr {[lindex $column_x $column] + $macro_width}]
        set right [lindex $column_x [expr {$column + 1}]]
        if {$right - $left < $narrow_dbu} {
            odb::dbBlockage_create $block $left $y $right [expr {$y + $macro_height}]
            puts [format "blockage over the %s gap from %.2f to %.2f um" $side [microns $left] [microns $right]]
        }
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $tap_distance

# PINS
# West pins face the band between the macro rows, and east pins the band or
# the opening in the column. South pins go through the control channels,
# clk and the ring through the one that the arrangement names.
set band_low [microns [expr {$south_y + $macro_height + [dbu $macro_halo]}]]
set band_high [microns [expr {$north_y - [dbu $macro_halo]}]]
if {$east_pin_region eq "opening"} {
    set east_low [microns [expr {$opening_low + [dbu $macro_halo]}]]
    set east_high [microns [expr {$opening_high - [dbu $macro_halo]}]]
} else {
    set east_low $band_low
    set east_high $band_high
}
set south_labels [dict keys [dict create {*}$south_row]]
set clock_channel ""
set other_channel ""
for {set column 0} {$column < $columns - 1} {incr column} {
    if {[lindex $gap_kinds $column] ne "control"} {
        continue
    }
    set left [expr {[lindex $column_x $column] + $macro_width}]
    set channel [list $left [expr {$left + $control_dbu}]]
    if {[lrange $south_labels $column [expr {$column + 1}]] eq $clock_channel_macros} {
        set clock_channel $channel
    } else {
        set other_channel $channel
    }
}
if {$clock_channel eq "" || $other_channel eq ""} {
    fail "no control channel between $clock_channel_macros, or no second one"
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc channel_region {channel} {
    lassign $channel left right
    return [format "bottom:%.3f-%.3f" [microns $left] [microns $right]]
}

set clock_pins [ports_matching $clock_channel_pins]
set south_pins {}
foreach name [ports_matching [dict get $pin_edges south]] {
    if {$name ni $clock_pins} {
        lappend south_pins $name
    }
}
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_edges west]] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_edges east]] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names $clock_pins -region [channel_region $clock_channel]
set_io_pin_constraint -pin_names $south_pins -region [channel_region $other_channel]
puts "pins: [llength $clock_pins] in the channel [channel_region $clock_channel], [llength $south_pins] in [channel_region $other_channel]"

set placed [llength [ports_matching [concat {*}[dict values $pin_edges]]]]
if {$placed != [llength [$block getBTerms]]} {
    fail "[expr {[llength [$block getBTerms]] - $placed}] ports belong to no edge"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# SAVE
save_stage floorplan
