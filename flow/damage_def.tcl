# usage: tclsh flow/damage_def.tcl PLACED_DEF DAMAGED_DEF

lassign $argv source target
if {$target eq ""} {
    puts stderr "usage: tclsh flow/damage_def.tcl PLACED_DEF DAMAGED_DEF"
    exit 2
}
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# P1L is turned to face north, and P2L moved 5 um west into the port-1 gap
# that it shares with P1L. In the compact outline O0 also turns from FW to
# W, which puts its data pins on the east edge.
set changes 0
set turned 0
set output {}
foreach line $lines {
    if {[regsub {^(\s*- \S*u_output[./]u_bank_0\S* \S+ \+ (?:FIXED|PLACED) \( \d+ \d+ \) )FW( ;.*)$} $line {\1W\2} line]} {
        incr turned
    }
    set pattern {^(\s*- \S*u_points[./]u_low_([12])\S* \S+ \+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) )(\S+)( ;.*)$}
    if {[regexp $pattern $line -> head bank x y middle orient tail]} {
        if {$bank == 1} {
            set orient FS
        } else {
            set x [expr {$x - 5000}]
        }
        set line "$head$x $y$middle$orient$tail"
        incr changes
    }
    lappend output $line
}
if {$changes != 2} {
    puts stderr "damage: found $changes of the 2 macros in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $output \n]
close $channel
puts "damage: wrote $target with u_low_1 turned to FS and u_low_2 moved 5 um west[expr {$turned ? {, u_output.u_bank_0 turned to W} : {}}]"
