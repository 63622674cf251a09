source flow/settings.tcl
source flow/common.tcl

# RUN
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "final"}]
set power_file [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "build/signoff/$design/power/instances.tsv"}]
set ir_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "build/ir"}]
set feed [expr {[info exists ::env(IR_FEED)] ? $::env(IR_FEED) : "ends"}]
if {$feed ni {ends length}} {
    fail "IR_FEED is $feed, not ends or length"
}
set supply_voltage 1.8
set drop_limit 3.0              ;# percent of the supply, for each rail
file mkdir $ir_dir
set prefix $ir_dir/${stage}_$feed

# READ
set database $layout_dir/$stage.odb
if {![file exists $database]} {
    fail "$database is missing"
}
read_db $database
set_thread_count $threads
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCES
# The database carries resistances of its own (via4 0.0058 ohm a cut where the
# kit gives 0.38), so the cuts are set again from the settings and the
# routing layers from the technology LEF.
dict for {layer ohms} $cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
}

set sheet {}
set routing 0
set lef [open $tech_lef]
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
        set routing 0
    } elseif {[regexp {^\s*TYPE ROUTING} $line]} {
        set routing 1
    } elseif {$routing && [regexp {^\s*RESISTANCE RPERSQ ([0-9.eE+-]+)} $line -> ohms]} {
        dict set sheet $layer $ohms
    }
}
close $lef

set supply_layers {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
foreach layer [lsort -unique $supply_layers] {
    if {![dict exists $sheet $layer] || [dict get $sheet $layer] <= 0} {
        fail "$tech_lef gives $layer, a layer of the supply grid, no sheet resistance"
    }
}
dict for {layer ohms} $sheet {
    [$tech findLayer $layer] setResistance $ohms
}

# INSTANCE POWER
if {![file exists $power_file]} {
    fail "$power_file is missing"
}
set channel [open $power_file]
set header [gets $channel]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$power_file: unexpected header \"$header\""
}
set line_number 1
set powered {}
set total_power 0.0
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    lassign $fields name cell internal switching leakage total
    if {[llength $fields] != 6 || ![string is double -strict $total]} {
        fail "$power_file line $line_number can't be parsed: \"$line\""
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$power_file line $line_number: instance $name is not in the design"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        fail "$power_file line $line_number: $name is a [[$inst getMaster] getName] in the design, not a $cell"
    }
    if {[dict exists $powered [$inst getName]]} {
        fail "$power_file line $line_number: $name appears twice"
    }
    dict set powered [$inst getName] 1
    set_pdnsim_inst_power -inst $name -power $total
    set total_power [expr {$total_power + $total}]
}
close $channel

set unpowered {}
foreach inst [$block getInsts] {
    if {![dict exists $powered [$inst getName]]} {
        lappend unpowered [$inst getName]
    }
}
if {[llength $unpowered] > 0} {
    fail "$power_file has no power for [llength $unpowered] instances, such as [lrange $unpowered 0 4]"
}
puts [format "instance power: %d instances, %.2f mW" [dict size $powered] [expr {$total_power * 1e3}]]

# SOURCES
# Every met5 pin gets a square source as wide as the strap at each end, where
# the strap of the chip meets it. IR_FEED=length lines the same squares up
# over the whole strap, as the sign-off feeds the block.
proc write_sources {net_name voltage file} {
    set channel [open $file w]
    set count 0
    foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5" || [$box getDX] < [$box getDY]} {
                    fail "$net_name has a pin shape that is no horizontal met5 strap"
                }
                set width [microns [$box getDY]]
                set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
                set first [expr {[microns [$box xMin]] + $width / 2}]
                set last [expr {[microns [$box xMax]] - $width / 2}]
                if {$::feed eq "ends"} {
                    set places [list $first $last]
                } else {
                    set places {}
                    set steps [expr {int(ceil(($last - $first) / $width))}]
                    for {set step 0} {$step <= $steps} {incr step} {
                        lappend places [expr {$first + ($last - $first) * $step / $steps}]
                    }
                }
                foreach x $places {
                    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $voltage]
                    incr count
                }
            }
        }
    }
    close $channel
    if {$count == 0} {
        fail "$net_name has no pin shapes"
    }
    return $count
}

# ANALYSIS
# The voltage file holds the voltage of every instance pin on the net. The
# worst drop and its place are taken from it, because the solver's own report
# gives three digits and no place. The limit holds for the solver's worst
# node too.
set results {}
foreach {net_name voltage} [list VDD $supply_voltage VSS 0.0] {
    set source_file ${prefix}_$net_name.vsrc
    set voltage_file ${prefix}_$net_name.voltage.csv
    set error_file ${prefix}_$net_name.errors
    set sources [write_sources $net_name $voltage $source_file]
    file delete $voltage_file $error_file
    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    set stopped [catch {tee -quiet -variable log [list analyze_power_grid -net $net_name -vsrc $source_file \
        -voltage_file $voltage_file -error_file $error_file]} message]

    # Connectivity
    if {[file exists $error_file] && [file size $error_file] > 0} {
        set channel [open $error_file]
        set faults [read $channel]
        close $channel
        puts -nonewline $faults
        fail "$net_name: the solver found [regexp -all {violation type} $faults] unconnected shapes or instances, listed in $error_file"
    }
    if {$stopped} {
        fail "analyze_power_grid on $net_name stopped: $message"
    }
    puts -nonewline $log
    set opens [regexp -all -line {^.*Unconnected.*$} $log]
    if {$opens > 0} {
        fail "$net_name: the solver reports $opens unconnected instances, shapes or nodes"
    }

    # Solver report
    if {![regexp {Total power\s*:\s*(\S+) W} $log -> solver_power] ||
        ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $log -> solver_drop] ||
        ![string is double -strict $solver_power] || ![string is double -strict $solver_drop]} {
        fail "$net_name: can't read the total power and worst drop from the solver's report"
    }
    if {abs($solver_power - $total_power) > 0.01 * $total_power} {
        fail [format "%s: the solver counts %.2f mW, the power file %.2f mW" \
            $net_name [expr {$solver_power * 1e3}] [expr {$total_power * 1e3}]]
    }

    # Worst pin
    if {![file exists $voltage_file]} {
        fail "$net_name: the solver wrote no voltage file"
    }
    set channel [open $voltage_file]
    if {[gets $channel] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        fail "$voltage_file: unexpected header"
    }
    set pins 0
    set worst -1.0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        lassign [lrange $fields end-2 end] x y pin_voltage
        if {[llength $fields] < 6 || ![string is double -strict $x] || ![string is double -strict $y] ||
            ![string is double -strict $pin_voltage]} {
            fail "$voltage_file line [expr {$pins + 2}] can't be parsed: \"$line\""
        }
        incr pins
        set drop [expr {abs($voltage - $pin_voltage)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_place [list $x $y [join [lrange $fields 0 end-5] ,]]
        }
    }
    close $channel
    if {$pins != [dict size $powered]} {
        fail "$voltage_file has $pins pins for [dict size $powered] instances"
    }
    dict set results $net_name [list $sources $worst $solver_drop {*}$worst_place]
}

# REPORT
set report $prefix.rpt
set channel [open $report w]
puts $channel "IR drop of $design ($database), fed [dict get {ends {at the strap ends} length {over the strap length}} $feed]"
puts $channel [format "instance power from %s: %.2f mW, %.2f mA at %.2f V" \
    $power_file [expr {$total_power * 1e3}] [expr {$total_power / $supply_voltage * 1e3}] $supply_voltage]
puts $channel ""
puts $channel [format "%-4s %8s %11s %8s %8s %9s %9s %10s %10s %7s  %s" \
    net sources current_mA pin_mV pin_pct x_um y_um solver_mV limit_pct result instance]
set failed {}
dict for {net_name result} $results {
    lassign $result sources worst solver_drop x y instance
    set percent [expr {100.0 * $worst / $supply_voltage}]
    set verdict PASS
    if {100.0 * max($worst, $solver_drop) / $supply_voltage > $drop_limit} {
        set verdict FAIL
        lappend failed $net_name
    }
    puts $channel [format "%-4s %8d %11.2f %8.3f %8.3f %9.2f %9.2f %10.2f %10.1f %7s  %s" \
        $net_name $sources [expr {$total_power / $supply_voltage * 1e3}] [expr {$worst * 1e3}] \
        $percent $x $y [expr {$solver_drop * 1e3}] $drop_limit $verdict $instance]
}
close $channel
set channel [open $report]
puts -nonewline [read $channel]
close $channel
puts "wrote $report"

if {[llength $failed] > 0} {
    fail "IR drop over $drop_limit% of $supply_voltage V on $failed"
}
