set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The slow corner goes first, since the first Liberty file sets the units.
read_liberty $env(SYNTH_SLOW_LIB)
read_liberty $env(SYNTH_SRAM_LIB)
read_lef -tech [lindex $env(SYNTH_LEFS) 0]
read_lef -library {*}[lrange $env(SYNTH_LEFS) 1 end]

# BARRED CELLS
# probe_p and probec_p carry metal on every layer for probing. lpflow cells
# need a second supply that this block doesn't have.
# Scan flops (sdf*, sedf*) are swapped in by layout after the floorplan, and
# enable flops (edf*) have only the slower sedfxtp as scan twin, so enables
# stay as muxes in front of plain flops.
# Delay cells (dlygate*, dlymetal*, clkdlybuf*) serve hold repair in layout,
# and clock buffers and inverters are left to the clock tree.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
}

# DESIGN RULES
# Registers keep the names and polarity of the RTL, and none is joined with
# an equal one, so the sign-off's register-by-register check can pair them.
# The check reads the RTL through slang. There the bits of an array that is
# reset as a whole are counted from its last element (u_bmu.valid[0] is the
# output stage), and the rows of other arrays stay apart. -arrays bits gives
# the same names. The policy keep would join rows of arrays with constant
# indexes, so the policy is free and set_keep_registers holds every register.
set_design_rules -same_polarity
set_register_policy free
set_keep_registers

read_rtl -top $top -arrays bits {*}$env(SYNTH_SOURCES)
link_design $top

# KEPT CELLS
# Every standard cell that the RTL instantiates (clock gates, the clock mux,
# the reset bypass muxes) stays exactly as written. An always-enabled clock
# gate would otherwise be removed.
set instantiated {}
foreach cell [get_cells *] {
    if {[string match {*$_*} [get_full_name $cell]]} continue
    if {[string match sky130_fd_sc_hd__* [get_property $cell ref_name]]} {
        lappend instantiated $cell
    }
}
set_dont_touch $instantiated
puts "synth: dont_touch on [llength $instantiated] instantiated cells"

# The synchronizer wrappers (sync_bit, reset_sync) are found by their stage
# registers and held as written, so that each first stage feeds only its
# second stage and the reset bypass stays a plain mux.
set synchronizers {}
foreach register [get_cells *.stage1*] {
    set instance [regsub {\.stage1\$[^.]*$} [get_full_name $register] ""]
    if {[llength [get_cells -quiet $instance.stage2*]] == 1} {
        lappend synchronizers $instance
    }
}
if {![llength $synchronizers]} {
    error "synth: no synchronizer found"
}
set_dont_touch [get_cells $synchronizers]
puts "synth: dont_touch on [llength $synchronizers] synchronizers: [lsort $synchronizers]"

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# MARGIN
# The late cell derate is raised by 5% over the sign-off value (1.11) for
# synthesis alone, to leave room for what placement and wiring lose. The
# SRAM derate is set on its library cell and stays at 1.16.
set_timing_derate -late -cell_delay 1.17

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# CELL REPORT
# Logic cells leave out buffers and tie cells, and the cell area leaves out
# the SRAMs.
set cells 0
set logic 0
set flops 0
set macros 0
set cell_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    set master [get_property $cell ref_name]
    incr cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[regexp {__(buf|clkbuf|conb)_} $master]} continue
    incr logic
    if {[regexp {__df} $master]} {
        incr flops
    }
}
puts "CELL REPORT"
puts [format "%-16s %10d" cells $cells]
puts [format "%-16s %10d" "logic cells" $logic]
puts [format "%-16s %10d" flops $flops]
puts [format "%-16s %10d" macros $macros]
puts [format "%-16s %10.0f" "cell area um2" $cell_area]
puts [format "%-16s %10.3f" "worst slack ns" [worst_slack -max]]
report_results
report_checks -group_path_count 10 -format end
report_checks
