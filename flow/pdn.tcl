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
# met5 straps, so that no met5 strap crosses the end of a met4 strap. In
# front of a turned macro the straps end at both edges.
set met4 [[[ord::get_db] getTech] findLayer met4]
set half_pitch [dbu [expr {$met5_pitch / 2}]]
set first_gap [expr {[[$block getCoreArea] yMin] + [dbu $met5_offset] + $half_pitch / 2}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [pin_keepout $inst] left bottom right top
    if {[$inst getOrient] in {R0 MY MXR90 R270}} {
        set bottom [expr {$first_gap + (($bottom - $first_gap) / $half_pitch) * $half_pitch}]
    }
    if {[$inst getOrient] in {MX R180 MXR90 R270}} {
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
# them to the vccd1 and vssd1 pins on met4. The grid leaves out turned
# macros, whose ring gets straps of its own below.
if {[llength $macro_column] == 0} {
    define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
} else {
    define_pdn_grid -name sram -macro -cells $sram_master -orient {R0 MY MX R180} -voltage_domains CORE -halo $macro_halo
}
add_pdn_connect -grid sram -layers {met4 met5}

# The grid builder would take the turned macros for cut-off parts of the
# grid and build again with fewer straps, so they join their nets after it.
set turned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in {MXR90 R270}} {
        lappend turned $inst
        foreach pin {vccd1 vssd1} {
            [$inst findITerm $pin] disconnect
        }
    }
}

pdngen

foreach inst $turned {
    [$inst findITerm vccd1] connect [$block findNet VDD]
    [$inst findITerm vssd1] connect [$block findNet VSS]
}

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# RING STRAPS OF THE TURNED MACROS
# Turned by 90 degrees, a macro has the met4 pieces of its ring running
# east-west, so no met4-to-met5 crossing joins it to the core grid, and the
# core's met5 straps stop at its halo. Each piece gets a met5 strap of its
# own, run west into the column channel, where vias join it to the core's
# met4 straps of its net.
set met5 [[[ord::get_db] getTech] findLayer met5]
set ring_via [[[ord::get_db] getTech] findVia $ring_via_name]
set row_east [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $turned} {
        set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
    }
}
set via_pitch [dbu $ring_via_pitch]
foreach inst $turned {
    foreach {pin name} {vccd1 VDD vssd1 VSS} {
        set net [$block findNet $name]
        set met4_straps {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met4" && [$sbox dy] > [$sbox dx]} {
                    lappend met4_straps $sbox
                }
            }
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set pieces 0
        foreach shape [[$inst findITerm $pin] getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "met4" || [$rect dx] < [$rect dy]} {
                continue
            }
            incr pieces
            set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
            set west [expr {$row_east + [dbu $macro_halo]}]
            odb::dbSBox_create $swire $met5 $west [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
            set half [expr {$via_pitch / 2}]
            for {set x [expr {[$rect xMin] + $half}]} {$x <= [$rect xMax] - $half} {incr x $via_pitch} {
                odb::dbSBox_create $swire $ring_via $x $y STRIPE
            }
            set joined 0
            foreach strap $met4_straps {
                if {[$strap xMin] >= $west && [$strap xMax] <= [$rect xMin] &&
                    [$strap yMin] <= [$rect yMin] && [$strap yMax] >= [$rect yMax]} {
                    odb::dbSBox_create $swire $ring_via [expr {([$strap xMin] + [$strap xMax]) / 2}] $y STRIPE
                    incr joined
                }
            }
            if {$joined == 0} {
                fail "no met4 strap of $name in the column channel at y [microns $y] for [$inst getName]/$pin"
            }
        }
        if {$pieces != 2} {
            fail "[$inst getName]/$pin has $pieces east-west met4 pieces, not 2"
        }
    }
    puts "ring straps: [$inst getName] joined to the core grid in the column channel"
}

# PINS
# The grid builder adds straps for rails that macros cut short. One that
# reaches neither side of the core can't be met by the chip's grid, so it
# stays a strap of the grid and its shape leaves the pin.
set core [$block getCoreArea]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set kept {}
    set dropped 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$core xMin] || [$box xMax] >= [$core xMax]} {
                lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                puts [format "pins: the %s strap at y %.2f um reaches no side of the core" $name [microns [$box yMin]]]
                incr dropped
            }
        }
    }
    if {$dropped > 0} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus FIRM
    }
}

# CHECKS
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "check_power_grid -net $net: $message"
    }
}
check_supplies

save_stage pdn
