set expected_period [dict create func 12.82 shift 50.0]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc same {a b} {
    expr {[string is double -strict $a] && abs($a - $b) < 1e-6}
}

foreach {mode sdc} $argv {
    if {![file readable $sdc]} {
        fail "$mode: cannot read $sdc"
        continue
    }

    # RECORD THE CONSTRAINTS
    # The file runs in a safe interpreter in which the commands that matter
    # record their arguments and every other command returns an empty
    # string, so that no design is needed.
    set sdc_interp [interp create -safe]
    foreach command {create_clock set_clock_uncertainty set_timing_derate set_max_transition} {
        interp alias $sdc_interp $command {} record $command
    }
    interp alias $sdc_interp at_mean_arrival {} list -clock
    $sdc_interp eval {
        proc source {args} {}
        proc unknown {args} {return ""}
        foreach query {get_ports get_pins get_cells get_lib_cells get_clocks get_nets} {
            proc $query {args} {return $args}
        }
    }
    set recorded {}
    proc record {command args} {
        global recorded
        lappend recorded [list $command {*}$args]
        return ""
    }
    if {[catch {$sdc_interp invokehidden source $sdc} message]} {
        fail "$mode: $sdc does not run: $message"
        interp delete $sdc_interp
        continue
    }
    interp delete $sdc_interp

    # DERATES
    set derates [dict create]
    set sram_derates [dict create]
    foreach entry $recorded {
        set args [lassign $entry command]
        if {$command ne "set_timing_derate"} {
            continue
        }
        set kind [expr {"-late" in $args ? "late" : "early"}]
        set what [expr {"-net_delay" in $args ? "net" : "cell"}]
        set value ""
        foreach word $args {
            if {[string is double -strict $word]} {
                set value $word
            }
        }
        if {[string match *sky130_sram* $args]} {
            dict set sram_derates $kind $value
        } else {
            dict set derates "$kind $what" $value
        }
    }
    foreach {key value} {{late cell} 1.11 {late net} 1.05 {early cell} 0.95 {early net} 0.95} {
        if {![dict exists $derates $key] || ![same [dict get $derates $key] $value]} {
            fail "$mode: $key derate is not $value"
        }
    }
    foreach {key value} {late 1.16 early 0.90} {
        if {![dict exists $sram_derates $key] || ![same [dict get $sram_derates $key] $value]} {
            fail "$mode: SRAM $key derate is not $value"
        }
    }

    # TRANSITIONS, UNCERTAINTY AND PERIOD
    set data_limit ""
    set clock_limit ""
    set setup ""
    set hold ""
    set period ""
    foreach entry $recorded {
        set args [lassign $entry command]
        switch $command {
            set_max_transition {
                if {"-clock_path" in $args} {
                    set clock_limit [lindex [lsearch -inline -all -regexp $args {^[0-9.]+$}] 0]
                } else {
                    set data_limit [lindex $args 0]
                }
            }
            set_clock_uncertainty {
                if {"-setup" in $args} {
                    set setup [lindex $args [expr {[lsearch $args -setup] + 1}]]
                }
                if {"-hold" in $args} {
                    set hold [lindex $args [expr {[lsearch $args -hold] + 1}]]
                }
            }
            create_clock {
                if {[lindex $args [expr {[lsearch $args -name] + 1}]] eq "clk"} {
                    set period [lindex $args [expr {[lsearch $args -period] + 1}]]
                }
            }
        }
    }
    if {![same $data_limit 0.75]} {
        fail "$mode: data transition limit is '$data_limit', not 0.75 ns"
    }
    if {![same $clock_limit 0.40]} {
        fail "$mode: clock transition limit is '$clock_limit', not 0.40 ns"
    }
    if {![same $setup 0.385] || ![same $hold 0.05]} {
        fail "$mode: uncertainty is '$setup' setup and '$hold' hold, not 0.385 and 0.05 ns"
    }
    if {![dict exists $expected_period $mode] || ![same $period [dict get $expected_period $mode]]} {
        fail "$mode: clk period is '$period'"
    }
    if {$failures == 0} {
        puts "PASS $mode: derates 1.11/1.05 late, 0.95 early, SRAM 1.16/0.90, transitions 0.75 and 0.40 ns, uncertainty 0.385/0.05 ns, clk $period ns"
    }
}

if {$failures > 0} {
    puts "margins: $failures failures"
    exit 1
}
