source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_dir/final.def

# The spare cells are highlighted over the cells and macros, and each
# cluster gets its name as a label, since a cluster is only some 20 um wide.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set clusters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
        gui::highlight_inst [$inst getName] 0
        dict lappend clusters $cluster [$inst getBBox]
    }
}
dict for {cluster boxes} $clusters {
    set x_sum 0
    set y_sum 0
    foreach box $boxes {
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x_sum / double([llength $boxes]) / $units}]
    set y [expr {$y_sum / double([llength $boxes]) / $units}]
    gui::add_label $x [expr {$y + 25}] $cluster center
}

# Under the GUI the picture needs its area, the die's.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}]
set picture [file normalize $layout_dir/spares.png]
save_image -width 2000 -area $area \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    -display_option {Tracks/Pref false} \
    $picture
if {![file exists $picture]} {
    puts "ERROR: no picture written"
    exit 1
}
