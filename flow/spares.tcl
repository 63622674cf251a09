set core [$block getCoreArea]

# BAND
# The band lies between the macro rows, each with its halo. Turned macros
# stand in the column and don't bound it.
set north_low [$core yMax]
set south_high [$core yMin]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
set turned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[$inst getOrient] in {MXR90 R270}} {
            lappend turned $inst
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] > $middle_y} {
            set north_low [expr {min($north_low, [$box yMin] - [dbu $macro_halo])}]
        } else {
            set south_high [expr {max($south_high, [$box yMax] + [dbu $macro_halo])}]
        }
    }
}
set band [list [$core xMin] $south_high [$core xMax] $north_low]
puts [format "band from %.2f to %.2f um" [microns $south_high] [microns $north_low]]

# CLUSTER GRID
lassign $band band_left band_low band_right band_high
set columns [expr {int(ceil(($band_right - $band_left) / double([dbu $spare_pitch])))}]
set rows [expr {int(ceil(($band_high - $band_low) / double([dbu $spare_pitch])))}]
set step_x [expr {($band_right - $band_left) / double($columns)}]
set step_y [expr {($band_high - $band_low) / double($rows)}]
set targets {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lappend targets [format "c%02dr%d" $column $row] \
            [list [expr {round($band_left + ($column + 0.5) * $step_x)}] [expr {round($band_low + ($row + 0.5) * $step_y)}]]
    }
}
puts [format "cluster grid %d x %d at %.1f x %.1f um" $columns $rows [microns $step_x] [microns $step_y]]

# DENSEST GRID CELLS
# Cell area of the placed logic in each grid cell. The densest
# get a second cluster at their area's centroid, or a quarter step aside
# where that falls too near the first.
set area [dict create]
set moment_x [dict create]
set moment_y [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {int(($x - $band_left) / $step_x)}]
    set row [expr {int(($y - $band_low) / $step_y)}]
    if {$column < 0 || $column >= $columns || $row < 0 || $row >= $rows} {
        continue
    }
    set key [format "c%02dr%d" $column $row]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {![dict exists $area $key]} {
        dict set area $key 0.0
        dict set moment_x $key 0.0
        dict set moment_y $key 0.0
    }
    dict set area $key [expr {[dict get $area $key] + $cell_area}]
    dict set moment_x $key [expr {[dict get $moment_x $key] + $cell_area * $x}]
    dict set moment_y $key [expr {[dict get $moment_y $key] + $cell_area * $y}]
}
set ranked [lsort -real -decreasing -stride 2 -index 1 $area]
set dense 0
foreach {key cell_area} $ranked {
    if {$dense == $spare_dense_clusters} {
        break
    }
    lassign [dict get $targets $key] grid_x grid_y
    set x [expr {round([dict get $moment_x $key] / $cell_area)}]
    set y [expr {round([dict get $moment_y $key] / $cell_area)}]
    if {hypot($x - $grid_x, $y - $grid_y) < $step_x / 4} {
        set x [expr {round($grid_x + $step_x / 4)}]
    }
    lappend targets "d$dense" [list $x $y]
    puts [format "dense cluster d%d in %s at %.1f %.1f um, %.0f um2 of cells" $dense $key \
        [microns $x] [microns $y] [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]]
    incr dense
}

# COLUMN CHANNEL
# Part of a turned macro's port-0 pins face the column channel beyond the
# band. Each arm of the channel gets a cluster halfway along that part.
set row_east [$core xMin]
foreach inst $macros {
    if {$inst ni $turned} {
        set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
    }
}
foreach inst $turned {
    lassign [pin_keepout $inst] left bottom right top
    set x [expr {($row_east + [[$inst getBBox] xMin]) / 2}]
    if {[[$inst getBBox] yMin] > $middle_y} {
        set arm north
        set y [expr {(max($bottom, $north_low) + $top) / 2}]
    } else {
        set arm south
        set y [expr {($bottom + min($top, $south_high)) / 2}]
    }
    lappend targets $arm [list $x $y]
    puts [format "column cluster %s at %.1f %.1f um for the pins of %s" $arm [microns $x] [microns $y] [$inst getName]]
}

# PIN GROUPS
# A cluster stands in front of the middle pin of each group, just inside
# the core.
foreach {group patterns} $spare_pin_groups {
    set points {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    if {[llength $points] == 0} {
        fail "no port matches the spare pin group $group ($patterns)"
    }
    set inset [dbu $spare_pin_inset]
    set x_values [lsort -integer [lmap point $points {lindex $point 0}]]
    set y_values [lsort -integer [lmap point $points {lindex $point 1}]]
    set x [lindex $x_values [expr {[llength $x_values] / 2}]]
    set y [lindex $y_values [expr {[llength $y_values] / 2}]]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    lappend targets $group [list $x $y]
    puts [format "pin cluster %s at %.1f %.1f um for %d pins" $group [microns $x] [microns $y] [llength $points]]
}

# OBSTACLES
# Every placed cell, the macros with their halos and the placement
# blockages, row by row. The spares go into free sites of the legalized
# design, so that no cell of the logic moves for them.
set row_pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
proc take {y low high} {
    dict lappend ::taken $y [list $low $high]
}
proc take_box {x_low y_low x_high y_high} {
    dict for {y pieces} $::row_pieces {
        if {$y < $y_high && $y + $::row_height > $y_low} {
            take $y $x_low $x_high
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        take [$box yMin] [$box xMin] [$box xMax]
    }
}
set halo [dbu $macro_halo]
foreach inst $macros {
    set box [$inst getBBox]
    take_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The spares keep a site free on each side, which the tie cell needs
# against npc.2 and which leaves every spare pin reachable.
proc is_free {y low high} {
    set inside 0
    foreach piece [dict get $::row_pieces $y] {
        if {$low >= [lindex $piece 0] && $high <= [lindex $piece 1]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    if {![dict exists $::taken $y]} {
        return 1
    }
    foreach interval [dict get $::taken $y] {
        if {$low < [lindex $interval 1] && [lindex $interval 0] < $high} {
            return 0
        }
    }
    return 1
}

proc row_orient {y x} {
    foreach piece [dict get $::row_pieces $y] {
        if {$x >= [lindex $piece 0] && $x <= [lindex $piece 1]} {
            return [lindex $piece 2]
        }
    }
    return R0
}

# The free place nearest to the target, searched row by row outwards and
# site by site along each row.
proc find_place {target width} {
    lassign $target target_x target_y
    set pad $::site_width
    set best {}
    set best_distance inf
    set origin_x [[[ord::get_db_block] getCoreArea] xMin]
    set by_distance [lsort -integer -index 0 [lmap y [dict keys $::row_pieces] {list [expr {abs($y - $target_y)}] $y}]]
    foreach entry $by_distance {
        lassign $entry dy y
        if {$dy >= $best_distance} {
            break
        }
        set start [expr {$origin_x + (($target_x - $origin_x) / $::site_width) * $::site_width}]
        for {set offset 0} {$offset * $::site_width + $dy < $best_distance} {incr offset} {
            foreach x [list [expr {$start + $offset * $::site_width}] [expr {$start - $offset * $::site_width}]] {
                if {[is_free $y [expr {$x - $pad}] [expr {$x + $width + $pad}]]} {
                    set distance [expr {abs($x - $target_x) + $dy}]
                    if {$distance < $best_distance} {
                        set best [list $x $y]
                        set best_distance $distance
                    }
                }
            }
            if {$offset > 4000} {
                break
            }
        }
    }
    if {$best eq ""} {
        fail "no free place for a spare near [microns $target_x] [microns $target_y] um"
    }
    return $best
}

# CLUSTERS
# Every input of a spare is tied, most to the low output, and the clock
# pins too, so that no spare is a clock sink. The registers are held in
# reset. Outputs stay open.
set db [ord::get_db]
set count 0
set spare_area 0
foreach {cluster target} $targets {
    set prefix spare_${cluster}
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cells [list $tie]
    foreach {function master_name} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            fail "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$function]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            $iterm connect [expr {"$function/$pin" in $spare_tie_high ? $high : $low}]
        }
        lappend cells $inst
    }
    foreach inst $cells {
        set master [$inst getMaster]
        lassign [find_place $target [$master getWidth]] x y
        $inst setOrient [row_orient $y $x]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        take $y [expr {$x - $site_width}] [expr {$x + [$master getWidth] + $site_width}]
        if {![is_flop $master] && ![is_scan_flop $master]} {
            $inst setDoNotTouch 1
        }
        incr count
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}
global_connect
set spare_area [expr {$spare_area / pow([$block getDbUnitsPerMicron], 2)}]
puts [format "spares: %d cells in %d clusters, %.1f um2" $count [expr {[llength $targets] / 2}] $spare_area]

# CHECKS
foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![is_idle_spare $inst]} {
        fail "[$inst getName] is not idle"
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement with the spares: $message"
}
