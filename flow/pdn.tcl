source flow/settings.tcl
source flow/common.tcl

load_stage floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PIN KEEP-OUTS
# Temporary met4 obstructions in front of the port-0 pins of each macro
# keep the met4 straps away from the pin escapes. They are removed once
# the grid is built. The far edge is moved out to the middle between two
# met5 straps, so that no met5 strap crosses the end of a met4 strap.
set met4 [[[ord::get_db] getTech] findLayer met4]
set half_pitch [dbu [expr {$met5_pitch / 2}]]
set first_gap [expr {[[$block getCoreArea] yMin] + [dbu $met5_offset] + $half_pitch / 2}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [pin_keepout $inst] left bottom right top
    if {[$inst getOrient] in {R0 MY}} {
        set bottom [expr {$first_gap + (($bottom - $first_gap) / $half_pitch) * $half_pitch}]
    } else {
        set top [expr {$first_gap + (($top - $first_gap + $half_pitch - 1) / $half_pitch) * $half_pitch}]
    }
    lappend keepouts [odb::dbObstruction_create $block $met4 $left $bottom $right $top]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The met5 straps of the core grid cross the macros, and these vias join
# them to the vccd1 and vssd1 pins on met4.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# CHECKS
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "check_power_grid -net $net: $message"
    }
}
check_supplies

save_stage pdn
