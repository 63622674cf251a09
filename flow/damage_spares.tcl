# usage: tclsh flow/damage_spares.tcl PLACED_DEF OUTPUT_DIR

source flow/settings.tcl

lassign $argv source output_dir
if {$output_dir eq ""} {
    puts stderr "usage: tclsh flow/damage_spares.tcl PLACED_DEF OUTPUT_DIR"
    exit 2
}
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

proc stop {message} {
    puts stderr "damage: $message"
    exit 1
}

proc write_copy {name lines message} {
    set path [file join $::output_dir $name]
    set channel [open $path w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts "damage: wrote $path with $message"
}

proc is_register {inst} {
    return [regexp "^${::cell_prefix}s?e?df\[a-z\]+_\[0-9\]+\$" $::master($inst)]
}

# COMPONENTS AND NETS
set units 0
set section ""
set components {}
set index -1
foreach line $lines {
    incr index
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^(COMPONENTS|NETS) (\d+) ;} $line -> section count]} {
        set header($section) $index
        continue
    }
    if {[regexp {^END } $line]} {
        set section ""
        continue
    }
    if {$section eq "COMPONENTS"} {
        if {[regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> inst cell x y]} {
            lappend components $inst
            set master($inst) $cell
            set location($inst) [list $x $y]
            set component_line($inst) $index
        }
    } elseif {$section eq "NETS"} {
        if {[regexp {^\s*- (\S+)} $line -> net]} {
            set net_first($net) $index
        }
        foreach {token inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
            if {$inst ne "PIN"} {
                set pin_line($inst/$pin) $index
                set pin_net($inst/$pin) $net
                lappend net_pins($net) $inst $pin
            }
        }
        if {[string match {*;} $line]} {
            set net_last($net) $index
        }
    }
}
if {$units == 0 || ![info exists header(COMPONENTS)] || ![info exists header(NETS)]} {
    stop "$source has no units, components or nets"
}

# FUNCTIONAL REGISTER OUT OF ITS CHAIN
# The first functional register whose scan input comes straight from
# another register's Q and whose Q feeds exactly one scan input. The
# two scan inputs swap nets, so that the successor follows the
# predecessor and the register reads its own Q.
set skipped ""
foreach inst $components {
    if {[string match spare_* $inst] || ![is_register $inst] ||
        ![info exists pin_net($inst/SCD)] || ![info exists pin_net($inst/Q)]} {
        continue
    }
    set predecessor ""
    foreach {other pin} $net_pins($pin_net($inst/SCD)) {
        if {$pin eq "Q" && [is_register $other]} {
            set predecessor $other
        }
    }
    set successors {}
    foreach {other pin} $net_pins($pin_net($inst/Q)) {
        if {$pin eq "SCD" && $other ne $inst} {
            lappend successors $other
        }
    }
    if {$predecessor ne "" && [llength $successors] == 1} {
        set skipped $inst
        set successor [lindex $successors 0]
        break
    }
}
if {$skipped eq ""} {
    stop "no register in $source with a register before it and one scan load after it"
}
set copy $lines
set own "( $skipped SCD )"
set next "( $successor SCD )"
lset copy $pin_line($skipped/SCD) [string map [list $own $next] [lindex $lines $pin_line($skipped/SCD)]]
lset copy $pin_line($successor/SCD) [string map [list $next $own] [lindex $lines $pin_line($successor/SCD)]]
write_copy damaged_chain.def $copy "$skipped out of its chain, $successor now after $predecessor"

# TEST CLUSTER MOVED
# 600 um north takes the cluster from the south pins into the band.
set shift [expr {600 * $units}]
set copy $lines
set moved 0
foreach inst $components {
    if {![string match spare_test_* $inst]} {
        continue
    }
    lassign $location($inst) x y
    set line [lindex $lines $component_line($inst)]
    regsub {\( -?\d+ -?\d+ \)} $line "( $x [expr {$y + $shift}] )" line
    lset copy $component_line($inst) $line
    incr moved
}
if {$moved == 0} {
    stop "no spare_test_* cells in $source"
}
write_copy damaged_test_cluster.def $copy "the $moved cells of cluster test moved 600 um north"

# GRID CLUSTER REMOVED
# Each register's nearest and second nearest cluster with a spare
# register. The grid cluster removed is the one whose registers are then
# left furthest from a spare register.
set spare_registers {}
set registers {}
foreach inst $components {
    if {![is_register $inst]} {
        continue
    }
    if {[regexp {^spare_([^_]+)_} $inst -> cluster]} {
        lappend spare_registers $cluster {*}$location($inst)
    } else {
        lappend registers $inst
    }
}
array set gap {}
foreach inst $registers {
    lassign $location($inst) x y
    array unset nearest
    foreach {cluster spare_x spare_y} $spare_registers {
        set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
        if {![info exists nearest($cluster)] || $distance < $nearest($cluster)} {
            set nearest($cluster) $distance
        }
    }
    set ranked [lsort -real -stride 2 -index 1 [array get nearest]]
    lassign $ranked first first_distance second second_distance
    if {![info exists gap($first)] || $second_distance > $gap($first)} {
        set gap($first) $second_distance
    }
}
set removed ""
set removed_gap 0
foreach cluster [lsort [array names gap]] {
    if {[regexp {^c\d+r\d+$} $cluster] && $gap($cluster) > $removed_gap} {
        set removed $cluster
        set removed_gap $gap($cluster)
    }
}
if {$removed eq "" || $removed_gap <= $units * $spare_register_reach} {
    stop "no grid cluster whose removal leaves a register beyond $spare_register_reach um"
}
set dropped_cells {}
foreach inst $components {
    if {[string match spare_${removed}_* $inst]} {
        lappend dropped_cells $component_line($inst)
        foreach name [array names pin_net $inst/*] {
            if {$pin_net($name) ni [list spare_${removed}_low spare_${removed}_high]} {
                stop "$name is on $pin_net($name), not a tie net of its cluster"
            }
        }
    }
}
set dropped_nets {}
foreach net [list spare_${removed}_low spare_${removed}_high] {
    if {![info exists net_first($net)]} {
        stop "no net $net in $source"
    }
    for {set index $net_first($net)} {$index <= $net_last($net)} {incr index} {
        lappend dropped_nets $index
    }
}
set copy $lines
foreach {section count} [list COMPONENTS [llength $dropped_cells] NETS 2] {
    regexp {^\S+ (\d+) ;} [lindex $lines $header($section)] -> total
    lset copy $header($section) "$section [expr {$total - $count}] ;"
}
foreach index [lsort -integer -decreasing [concat $dropped_cells $dropped_nets]] {
    set copy [lreplace $copy $index $index]
}
write_copy damaged_grid_cluster.def $copy [format "cluster %s removed, a register %.1f um from the nearest spare register" \
    $removed [expr {$removed_gap / $units}]]
