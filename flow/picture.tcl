source flow/settings.tcl

set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_dir/$stage.def

# The power nets are left out, since the straps on met4 and met5 would
# hide the cells.
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    $layout_dir/$stage.png
if {![file exists $layout_dir/$stage.png]} {
    puts "ERROR: no picture written"
    exit 1
}
