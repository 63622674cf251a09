source flow/settings.tcl
source flow/common.tcl

load_stage pdn
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    fail "port $scan_enable_port has no net"
}

# LATCHES
# A latch has no scan flop, and the design is full scan. Clock gates are
# latches too but carry their own test enable.
foreach inst [$block getInsts] {
    if {[regexp "^${cell_prefix}dl\[rx\]" [[$inst getMaster] getName]]} {
        fail "latch [$inst getName] ([[$inst getMaster] getName]) can't be scanned"
    }
}

# SWAP
# Each flop is rebuilt as its scan flop under the same name. SCE goes to
# scan_en, which is held at 0 in function, and SCD to the flop's own Q, the
# load that the next flop of its chain will put on it. Stitching moves SCD.
set count [dict create]
set made 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
        continue
    }
    set scan [scan_master $master]
    set name [$inst getName]
    set keep [$inst isDoNotTouch]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $scan $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_q_[incr made]"]
    }
    [$inst findITerm SCD] connect [$output getNet]
    [$inst findITerm SCE] connect $scan_enable
    if {$keep} {
        $inst setDoNotTouch 1
    }
    dict incr count "[$master getName] [$scan getName]"
}

puts "scan swap:"
set total 0
foreach pair [lsort [dict keys $count]] {
    puts [format "  %-30s -> %-30s %6d" {*}$pair [dict get $count $pair]]
    incr total [dict get $count $pair]
}
puts [format "  %-64s %6d" total $total]
if {$total == 0} {
    fail "no flops found"
}

global_connect
check_supplies
save_stage scan_swap
