# usage: tclsh flow/damage_trunk.tcl ROUTED_DEF DAMAGED_DEF

source flow/settings.tcl

lassign $argv source target
if {$target eq ""} {
    puts stderr "usage: tclsh flow/damage_trunk.tcl ROUTED_DEF DAMAGED_DEF"
    exit 2
}
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# FIND
# The longest straight met5 piece of a net under the trunk rule, written as
# "NEW met5 ( x y ) ( x * )" or "( * y )" with no taper.
set units 0
set in_nets 0
set trunk 0
set best -1
set best_length 0
set index -1
foreach line $lines {
    incr index
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    }
    if {!$in_nets} {
        continue
    }
    if {[regexp {^\s*- } $line]} {
        set trunk 0
    }
    if {[regexp "NONDEFAULTRULE $trunk_rule\\M" $line]} {
        set trunk 1
    }
    set pattern {(?:\+ ROUTED|NEW) met5 \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)\s*$}
    if {$trunk && [regexp $pattern $line -> x1 y1 x2 y2]} {
        set length [expr {($x2 eq "*" ? 0 : abs($x2 - $x1)) + ($y2 eq "*" ? 0 : abs($y2 - $y1))}]
        if {$length > $best_length} {
            set best $index
            set best_length $length
        }
    }
}
if {$units == 0} {
    puts stderr "damage: $source has no UNITS line"
    exit 1
}
if {$best < 0} {
    puts stderr "damage: no met5 piece of a net under $trunk_rule in $source"
    exit 1
}

# DAMAGE
# The piece is moved down to met3, as if the router had left the trunk
# layers for it.
set line [lindex $lines $best]
lset lines $best [regsub { met5 } $line { met3 }]
set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
puts [format "damage: wrote %s with a %.2f um met5 piece of the trunk moved to met3 (line %d)" \
    $target [expr {$best_length / double($units)}] [expr {$best + 1}]]
