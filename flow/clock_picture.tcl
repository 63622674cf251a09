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

# THE FOOT OF THE CLOCK CHANNEL
# A second picture shows the foot of the clock channel closer: from the
# core's south edge to 150 um above the band's lower edge, 700 um west and
# 400 um east of the clock pin, where the clock roots, the SRAM tree's hub,
# the ring clock's leaves and the gated branches meet.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_low [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] < [$core yCenter]} {
            set band_low [expr {max($band_low, [$box yMax])}]
        }
    }
}
set pin [[$block findBTerm [lindex $clock_ports 0]] getBBox]
set units [$block getDbUnitsPerMicron]
set foot [list [expr {([$pin xCenter] / $units) - 700.0}] [expr {[$core yMin] / $units}] \
               [expr {([$pin xCenter] / $units) + 400.0}] [expr {$band_low / $units + 150.0}]]
set foot_picture $layout_dir/clock_foot.png
save_image -width 2000 -area $foot \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    $foot_picture
if {![file exists $foot_picture]} {
    puts "ERROR: no picture of the channel foot written"
    exit 1
}
