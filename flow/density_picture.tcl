source flow/settings.tcl

set stage place
if {[info exists ::env(DENSITY_STAGE)]} {
    set stage $::env(DENSITY_STAGE)
}
set density_dir build/density
if {[info exists ::env(DENSITY_DIR)]} {
    set density_dir $::env(DENSITY_DIR)
}

# The array's box is drawn with rulers, which only the GUI takes, so the
# script runs under openroad -gui -exit with an offscreen display.
if {![gui::enabled]} {
    puts "ERROR: rulers need the GUI, run openroad with -gui -exit"
    exit 1
}

set box_file $density_dir/$stage.compare_array.box
if {![file readable $box_file]} {
    puts "ERROR: can't read $box_file, which the density map writes"
    exit 1
}
set channel [open $box_file]
lassign [gets $channel] box_left box_bottom box_right box_top
close $channel

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_dir/$stage.def

# BAND
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMax] < $middle} {
            set band_bottom [expr {max($band_bottom, [$box yMax])}]
        } else {
            set band_top [expr {min($band_top, [$box yMin])}]
        }
    }
}
set units [expr {double([$block getDbUnitsPerMicron])}]
set area [list 0 [expr {$band_bottom / $units - 30}] [expr {[[$block getDieArea] xMax] / $units}] \
               [expr {$band_top / $units + 30}]]

# HEAT MAP
# The grid is the density map's 27.6 um from the core corner, and the
# scale is fixed so that the colours read the same on every run.
gui::set_heatmap Placement GridX 27.6
gui::set_heatmap Placement GridY 27.6
gui::set_heatmap Placement DisplayMin 0
gui::set_heatmap Placement DisplayMax 100
gui::set_heatmap Placement ShowLegend 1

gui::add_ruler $box_left $box_bottom $box_right $box_bottom "" compare_south
gui::add_ruler $box_left $box_top $box_right $box_top "compare array" compare_north
gui::add_ruler $box_left $box_bottom $box_left $box_top "" compare_west
gui::add_ruler $box_right $box_bottom $box_right $box_top "" compare_east

set picture $density_dir/$stage.density.png
save_image -width 2000 -area $area \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Tracks/Pref false} \
    $picture
gui::dump_heatmap Placement $density_dir/$stage.heatmap.csv
if {![file exists $picture]} {
    puts "ERROR: no picture written"
    exit 1
}
