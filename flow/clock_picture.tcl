source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_dir/final.def

# Signal and supply nets are left out, so that the clock nets stand clear
# over the cells and macros.
set picture $layout_dir/clock.png
save_image -width 2000 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    $picture
if {![file exists $picture]} {
    puts "ERROR: no picture written"
    exit 1
}
