source flow/settings.tcl
source flow/common.tcl

set out_dir [expr {[info exists ::env(RING_TIMING_DIR)] ? $::env(RING_TIMING_DIR) : "$layout_dir/ring_out"}]
file mkdir $out_dir

# CORNERS
# Each corner is timed in a session of its own, as the sign-off times them,
# so that no corner's delays or latencies leak into another's. Without a
# corner the script runs itself once for each corner and fails if either
# session fails or prints no verdict.
if {![info exists ::env(RING_TIMING_CORNER)]} {
    set failed 0
    foreach corner {fast slow} {
        set ::env(RING_TIMING_CORNER) $corner
        set log $out_dir/$corner.log
        set status [catch {exec [info nameofexecutable] -exit [info script] >$log 2>@1}]
        set channel [open $log]
        set lines [regexp -all -inline -line {^(?:PASS|FAIL|ERROR).*$} [read $channel]]
        close $channel
        foreach line $lines {
            puts $line
        }
        if {$status != 0} {
            set failed 1
        }
        if {[lsearch -regexp $lines {^FAIL}] < 0 && ($status != 0 || [lsearch -regexp $lines {^PASS}] < 0)} {
            puts "FAIL $corner session stopped, see $log"
            set failed 1
        }
    }
    exit $failed
}

set corner $::env(RING_TIMING_CORNER)
set sdc [expr {[info exists ::env(RING_SDC)] ? $::env(RING_SDC) : $func_sdc}]
lassign [dict get $corner_views $corner] cell_lib
regexp {__(.*)\.lib$} $cell_lib -> corner_name

# READ
set odb $layout_dir/final.odb
if {![file exists $odb]} {
    fail "$odb is missing"
}
read_db $odb
set_thread_count $threads
read_liberty [file join [file dirname $slow_lib] $cell_lib]
read_liberty $sram_lib
set ::clock_tree_built 1
read_checked_sdc $sdc

# PARASITICS
set prefix $out_dir/final_$corner
extract_corners $prefix $corner
read_spef ${prefix}_$corner.spef

# DUTY CYCLE
# ring_clk is high for 45 to 55 ns. Each figure takes the fall that is worst
# for it, and the clock is defined anew with that waveform. Its uncertainty,
# port delays and propagation stay as the constraints set them.
set period [get_property [get_clocks ring_clk] period]
set earliest_fall 45
set latest_fall 55

proc set_ring_fall {fall} {
    create_clock -name ring_clk -period $::period -waveform [list 0 $fall] [get_ports ring_clk]
    set_propagated_clock [get_clocks ring_clk]
}

# Set and clear pins of every register
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}

# Data paths to ring_out that a register on ring_clk launches, as
# {arrival slack} pairs. ring_out also follows the clear pin of its register,
# but only while the ring reset is asserted, so paths through a set or clear
# pin are left out.
proc ring_out_paths {delay} {
    set found {}
    foreach end [find_timing_paths -path_delay $delay -to [get_ports ring_out] \
                     -group_path_count 50 -endpoint_path_count 50] {
        set clock [get_property $end startpoint_clock]
        if {$clock eq "" || [get_name $clock] ne "ring_clk"} {
            continue
        }
        set through_clear 0
        foreach point [get_property $end points] {
            if {[dict exists $::async_pins [get_full_name [get_property $point pin]]]} {
                set through_clear 1
            }
        }
        if {!$through_clear} {
            lappend found [list [get_property $end arrival] [get_property $end slack]]
        }
    }
    return $found
}

# Worst slack of the paths from the rising edge of ring_clk to these pins.
proc worst_rise_slack {pins} {
    set worst ""
    foreach end [find_timing_paths -path_delay max -rise_from [get_clocks ring_clk] -to $pins \
                     -group_path_count 50 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set failures 0
proc verdict {pass text} {
    if {$pass} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

set report $out_dir/final_${corner}_paths.rpt
file delete $report

# EARLIEST CHANGE
# Times count from the rising edge at the ring_clk pin, so the clock tree's
# latency and the driving cell at the pin are part of each figure.
if {$corner eq "fast"} {
    set_ring_fall $earliest_fall
    set edge [get_property [get_ports ring_clk] arrival_min_rise]
    set paths [ring_out_paths min]
    set label "earliest ring_out change at $corner_name, ring_clk high $earliest_fall ns"
    if {[llength $paths] == 0} {
        verdict 0 "$label: no path from a ring_clk register"
    } else {
        set change [expr {[lindex [lsort -real -index 0 $paths] 0 0] - $edge}]
        verdict [expr {$change >= 40.0}] [format "%s: %.3f ns after the rising edge, at least 40 ns" $label $change]
    }
    tee -append -quiet -file $report [list report_checks -path_delay min -to [get_ports ring_out] -format full_clock_expanded -digits 3]
}

# LATEST CHANGE AND SETUP INTO THE FALLING EDGE
# The 40 ns budget counts from the mean arrival at the ring registers, as
# every port budget of the block does, which is later than the edge at the
# pin by the clock tree's latency. The time from the edge at the pin is
# printed beside the slack.
if {$corner eq "slow"} {
    set_ring_fall $latest_fall
    set edge [get_property [get_ports ring_clk] arrival_max_rise]
    set paths [ring_out_paths max]
    set label "latest ring_out change at $corner_name, ring_clk high $latest_fall ns"
    if {[llength $paths] == 0} {
        verdict 0 "$label: no path from a ring_clk register"
    } else {
        lassign [lindex [lsort -real -decreasing -index 0 $paths] 0] arrival slack
        set change [expr {$arrival - $edge}]
        verdict [expr {$slack >= 0.0}] [format "%s: %.3f ns after the rising edge at the pin, slack %.3f ns to the 40 ns budget from the mean arrival %.3f ns" \
            $label $change $slack [mean_clock_arrival ring_clk]]
    }
    tee -append -quiet -file $report [list report_checks -path_delay max -to [get_ports ring_out] -format full_clock_expanded -digits 3]

    # The constraints time the paths into the falling-edge register over
    # 55 ns, so they are measured again with the earliest fall.
    set_ring_fall $earliest_fall
    set registers [all_registers -fall_clock [get_clocks ring_clk] -edge_triggered]
    set data_pins {}
    set reset_pins {}
    foreach pin [all_registers -fall_clock [get_clocks ring_clk] -edge_triggered -data_pins] {
        if {[dict exists $async_pins [get_full_name $pin]]} {
            lappend reset_pins $pin
        } else {
            lappend data_pins $pin
        }
    }
    foreach {check pins} [list setup $data_pins recovery $reset_pins] {
        set label "$check into the falling-edge register at $corner_name, ring_clk high $earliest_fall ns"
        if {[llength $registers] == 0} {
            verdict 0 "$label: no register on the falling edge of ring_clk"
            continue
        }
        if {[llength $pins] == 0} {
            verdict 0 "$label: no pin with a $check check"
            continue
        }
        set slack [worst_rise_slack $pins]
        if {$slack eq ""} {
            verdict 0 "$label: no path from the rising edge of ring_clk"
            continue
        }
        verdict [expr {$slack >= 0.0}] [format "%s: slack %.3f ns" $label $slack]
        tee -append -quiet -file $report [list report_checks -path_delay max -rise_from [get_clocks ring_clk] -to $pins -format full_clock_expanded -digits 3]
    }
}

exit [expr {$failures > 0}]
