source flow/settings.tcl
source flow/common.tcl

# One mode and one corner a session, as the sign-off times them, so that no
# corner's delays or latencies leak into another's.
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
set cell_lib [lindex [dict get $corner_views $corner] 0]

# READ
read_db $layout_dir/$stage.odb
set_thread_count $threads
read_liberty [file join [file dirname $slow_lib] $cell_lib]
read_liberty $sram_lib

# PARASITICS, THEN CONSTRAINTS
# The constraints are read after the parasitics, as in the routed repair:
# the port budgets refer to the register nearest the mean clock arrival
# when they are read, which is then chosen on this corner's extracted
# wires. The order changes the result. The sign-off chooses that register
# on its own extraction and may choose another, so the slack of port paths
# here is an estimate of its figure: in run trial-17 the derivative's
# shift setup at ss read 0.264 ns here (0.147 ns with the constraints
# first) against 0.266 ns at the sign-off, and the base's func setup at
# ss, to scan_out[3], 0.136 ns (0.252 ns) against +0.324 ns overall.

# REPORT_SPEF reads a given extraction in place of its own, and REPORT_NAME
# names the report; the slew check's damaged copy uses both.
set name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : $stage}]
file mkdir $layout_dir/timing
set prefix $layout_dir/timing/${name}_${mode}_$corner
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    extract_corners $prefix $corner
    read_spef ${prefix}_$corner.spef
}
set ::clock_tree_built 1
read_checked_sdc $sdc

# FIGURES
set report $prefix.rpt
set channel [open $report w]
puts $channel [format "setup %.3f" [sta::worst_slack -max]]
puts $channel [format "hold %.3f" [sta::worst_slack -min]]
puts $channel [format "slew_slack %.3f" [sta::max_slew_check_slack]]
foreach clock [all_clocks] {
    puts $channel [format "arrival_%s %.3f" [get_name $clock] [mean_clock_arrival $clock]]
}
close $channel
puts [read [open $report]]
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -digits 3}
tee -append -file $report {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3}
tee -append -file $report {report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3}

# SLEW LIMITS
# No pin may be over its slew limit: the constraints' 0.40 ns on clock paths
# (set_max_transition -clock_path), their limit on data pins, and the
# views' own. The sign-off's electrical check on this machine holds cell
# and SRAM pins to their views' limits but not clock pins to the clock-path
# limit, so this check holds them here, in every mode and at every corner.
if {[sta::max_slew_check_slack] < 0} {
    report_check_types -max_slew -violators -digits 3
    fail [format "%s %s: a pin is over its slew limit, worst slack %.3f ns" \
        $mode $corner [sta::max_slew_check_slack]]
}
puts "slew limits: no pin over in $mode at $corner"
