source flow/settings.tcl
source flow/common.tcl

set stage final
if {[info exists ::env(DENSITY_STAGE)]} {
    set stage $::env(DENSITY_STAGE)
}
set density_dir build/density
if {[info exists ::env(DENSITY_DIR)]} {
    set density_dir $::env(DENSITY_DIR)
}
file mkdir $density_dir

# READ
if {![file exists $layout_dir/$stage.odb]} {
    fail "$layout_dir/$stage.odb is missing"
}
read_db $layout_dir/$stage.odb
set block [ord::get_db_block]

proc is_register {master} {
    return [regexp {__(s?e?df|s?dlclkp|dl[rx])} [$master getName]]
}

# COMPARE ARRAY
# The design is flat, so the array is found from the registers that keep
# their names: the compare unit's and the state metrics. Their fan-in is
# traced from the data and enable pins through combinational cells and
# stops at registers, ports and macros. Scan, clock and reset pins are not
# traced, because their buffer trees span the band.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_cmp\.|u_smu\.state_metrics)} [$inst getName]] && [is_register [$inst getMaster]]} {
        lappend registers $inst
    }
}
if {[llength $registers] == 0} {
    fail "no register of u_cmp or u_smu.state_metrics in $layout_dir/$stage.odb"
}

set nets {}
set cone {}
foreach inst $registers {
    dict set cone $inst 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {D DE} && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
}
set seen {}
set logic 0
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $cone $inst] || [$master isBlock] || [is_register $master]} {
            continue
        }
        dict set cone $inst 1
        incr logic
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
    }
}

set xs {}
set ys {}
set cone_area 0.0
foreach inst [dict keys $cone] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    set cone_area [expr {$cone_area + [$box getDX] * double([$box getDY])}]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set compare_box [list [microns [lindex $xs 0]] [microns [lindex $ys 0]] \
                      [microns [lindex $xs end]] [microns [lindex $ys end]]]

# BINS
# Bins of 27.6 um, four of the router's gcells and one met4 strap pitch,
# start at the core's lower-left corner as in the GUI's density heat map.
# The band runs between the macro rows, less the macro halo. Bins that its
# edges cut to less than half are left out, because a sliver of a row
# reads far denser or emptier than the row.
set bin [dbu 27.6]
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_left [$core xMin]
set band_right [$core xMax]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMax] < $middle} {
            set band_bottom [expr {max($band_bottom, [$box yMax] + [dbu $macro_halo])}]
        } else {
            set band_top [expr {min($band_top, [$box yMin] - [dbu $macro_halo])}]
        }
    }
}

# Taps are counted, fill is not.
set cell_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {max([$box xMin], $band_left) - $origin_x}]
    set right [expr {min([$box xMax], $band_right) - $origin_x}]
    set bottom [expr {max([$box yMin], $band_bottom) - $origin_y}]
    set top [expr {min([$box yMax], $band_top) - $origin_y}]
    if {$left >= $right || $bottom >= $top} {
        continue
    }
    for {set i [expr {$left / $bin}]} {$i * $bin < $right} {incr i} {
        set width [expr {min($right, ($i + 1) * $bin) - max($left, $i * $bin)}]
        for {set j [expr {$bottom / $bin}]} {$j * $bin < $top} {incr j} {
            set height [expr {min($top, ($j + 1) * $bin) - max($bottom, $j * $bin)}]
            dict set cell_area $i,$j [expr {([dict exists $cell_area $i,$j] ? [dict get $cell_area $i,$j] : 0.0) +
                                             double($width) * $height}]
        }
    }
}

# DENSITY
# A bin belongs to the compare array when its centre lies in the array's box.
lassign [lmap value $compare_box {dbu $value}] box_left box_bottom box_right box_top
set bins {}
set band_cells 0.0
set band_free 0.0
set compare_cells 0.0
set compare_free 0.0
set csv [open $density_dir/$stage.bins.csv w]
puts $csv "x0,y0,x1,y1,density,compare"
for {set i [expr {($band_left - $origin_x) / $bin}]} {$origin_x + $i * $bin < $band_right} {incr i} {
    set x0 [expr {$origin_x + $i * $bin}]
    set x1 [expr {$x0 + $bin}]
    set width [expr {min($band_right, $x1) - max($band_left, $x0)}]
    for {set j [expr {($band_bottom - $origin_y) / $bin}]} {$origin_y + $j * $bin < $band_top} {incr j} {
        set y0 [expr {$origin_y + $j * $bin}]
        set y1 [expr {$y0 + $bin}]
        set height [expr {min($band_top, $y1) - max($band_bottom, $y0)}]
        set free [expr {double($width) * $height}]
        if {$free < 0.5 * $bin * $bin} {
            continue
        }
        set cells [expr {[dict exists $cell_area $i,$j] ? [dict get $cell_area $i,$j] : 0.0}]
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set inside [expr {$x >= $box_left && $x <= $box_right && $y >= $box_bottom && $y <= $box_top}]
        set density [expr {$cells / $free}]
        lappend bins [list $density [microns $x0] [microns $y0] $inside]
        puts $csv [format "%.2f,%.2f,%.2f,%.2f,%.4f,%d" [microns $x0] [microns $y0] [microns $x1] [microns $y1] \
            $density $inside]
        set band_cells [expr {$band_cells + $cells}]
        set band_free [expr {$band_free + $free}]
        if {$inside} {
            set compare_cells [expr {$compare_cells + $cells}]
            set compare_free [expr {$compare_free + $free}]
        }
    }
}
close $csv
set bins [lsort -real -decreasing -index 0 $bins]
set compare_bins [lsearch -all -inline -index 3 $bins 1]
set rest_bins [lsearch -all -inline -index 3 $bins 0]
if {[llength $compare_bins] == 0} {
    fail "no bin of the band lies in the compare array's box"
}

# REPORT
proc over_target {bins} {
    set count 0
    foreach entry $bins {
        if {[lindex $entry 0] > $::place_density} {
            incr count
        }
    }
    return $count
}

set band_mean [expr {$band_cells / $band_free}]
set compare_mean [expr {$compare_cells / $compare_free}]
set rest_mean [expr {($band_cells - $compare_cells) / ($band_free - $compare_free)}]
set lines {}
lappend lines [format "density of %s: bins of %.1f um from the core corner, taps counted, fill left out" \
    $layout_dir/$stage.odb [microns $bin]]
lappend lines [format "compare array: %d cells (%d registers, %d in their fan-in), %.0f um2, box (%.2f %.2f) (%.2f %.2f) um" \
    [dict size $cone] [llength $registers] $logic [microns [microns $cone_area]] {*}$compare_box]
lappend lines [format "band: (%.2f %.2f) (%.2f %.2f) um, %d bins, %d of them in the compare array" \
    [microns $band_left] [microns $band_bottom] [microns $band_right] [microns $band_top] \
    [llength $bins] [llength $compare_bins]]
lappend lines [format "%-20s %10s %14s %14s" "" band "compare array" "rest of band"]
lappend lines [format "%-20s %10.3f %14.3f %14.3f" peak [lindex $bins 0 0] [lindex $compare_bins 0 0] [lindex $rest_bins 0 0]]
lappend lines [format "%-20s %10.3f %14.3f %14.3f" mean $band_mean $compare_mean $rest_mean]
lappend lines [format "%-20s %10d %14d %14d" "bins over $place_density" [over_target $bins] \
    [over_target $compare_bins] [over_target $rest_bins]]
lappend lines [format "peak bins (lower-left corner): compare array (%.2f %.2f) um, rest of band (%.2f %.2f) um" \
    {*}[lrange [lindex $compare_bins 0] 1 2] {*}[lrange [lindex $rest_bins 0] 1 2]]

set report [open $density_dir/$stage.density.rpt w]
foreach line $lines {
    puts $line
    puts $report $line
}
puts $report "\ndensest bins, lower-left corner in um"
foreach entry [lrange $bins 0 19] {
    lassign $entry density x y inside
    puts $report [format "%.3f  (%.2f %.2f)%s" $density $x $y [expr {$inside ? "  compare array" : ""}]]
}
close $report

set box_file [open $density_dir/$stage.compare_array.box w]
puts $box_file [format "%.2f %.2f %.2f %.2f" {*}$compare_box]
close $box_file
