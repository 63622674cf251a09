# TREE SCAN
# Builds the clock tree of the placed design once for each set of options
# and reports the clk mean arrival and the spread of the register
# arrivals at ss_100C_1v60, first on the plain estimates and then on the
# extraction forecast that flow/cts.tcl reads after the tree. Each tree is
# taken back before the next (laypnr's begin_trial and end_trial), so that
# all start from the same placement. The steps of flow/cts.tcl before its
# TREE section run first, as they are; the rest of that stage (the clock
# mux, the roots, the split nets, the SRAM tree and the repairs) does not,
# so the figures are the tree's own, for comparing options, not the
# stage's.
#
#   make tree-scan TREE_SCAN='s20 {-sink_clustering_size 20} s24 {-sink_clustering_size 24}'
#
# Each option given replaces the flow's own; '-' as a value drops it.
# Written for run trial-20.

set text [read [open flow/cts.tcl]]
set cut [string first "\n# TREE\n" $text]
if {$cut < 0} {
    error "flow/cts.tcl has no TREE section"
}
eval [string range $text 0 $cut]

# As in flow/clock_report.tcl, a register that the rising edge of clk
# does not reach (one behind the clock mux in func) is left out, and the
# count of those taken is given.
proc scan_latencies {} {
    set latencies {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
            continue
        }
        tee -quiet -variable arrival [list report_arrival -scene slow -digits 6 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
            lappend latencies [expr {($early + $late) / 2}]
        }
    }
    if {[llength $latencies] == 0} {
        error "no register on clk"
    }
    return [format "%d registers, mean %.3f ns, spread %.3f ns" [llength $latencies] \
        [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
        [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
}

set_placement_padding -masters $padded_masters -left 1 -right 1
set variants $::env(TREE_SCAN)
if {[llength $variants] == 0 || [llength $variants] % 2} {
    error "TREE_SCAN wants pairs of a name and options"
}
foreach {name options} $variants {
    begin_trial
    estimate_parasitics -placement
    set flow_options [dict create -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -tree_buf $clock_tree_buffer -max_skew $clock_max_skew -max_slew $clock_max_slew \
        -apply_ndr none -distance_between_buffers $clock_buffer_distance \
        -sink_clustering_size $clock_leaf_fanout]
    foreach {key value} $options {
        if {$value eq "-"} {
            dict unset flow_options $key
        } else {
            dict set flow_options $key $value
        }
    }
    clock_tree_synthesis {*}$flow_options
    estimate_parasitics -placement
    set plain [scan_latencies]
    set_extraction_rules_file [rc_rules max]
    estimate_parasitics -placement
    set forecast [scan_latencies]
    puts "tree $name: plain $plain; forecast $forecast; options $flow_options"
    end_trial -undo
}
