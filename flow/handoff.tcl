source flow/settings.tcl
source flow/common.tcl

# One corner a session, because with several corners loaded the fast view
# takes the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set views {
    slow    {sky130_fd_sc_hd__ss_100C_1v60.lib max}
    typical {sky130_fd_sc_hd__tt_025C_1v80.lib nom}
    fast    {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
}
if {![dict exists $views $corner]} {
    fail "no view for corner $corner"
}
lassign [dict get $views $corner] cell_lib rc

# READ
read_db $layout_dir/final.odb
set_thread_count $threads
read_liberty [file join [file dirname $slow_lib] $cell_lib]
read_liberty $sram_lib
set ::clock_tree_built 1
read_checked_sdc $handoff_dir/func_views.sdc

# PARASITICS
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
extract_parasitics -ext_model_file $rules
write_spef $handoff_dir/tcm_decoder_$corner.spef
read_spef $handoff_dir/tcm_decoder_$corner.spef

# VIEWS
write_timing_model -library_name tcm_decoder_$corner $handoff_dir/tcm_decoder_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $handoff_dir/tcm_decoder.lef
}
foreach file [list $handoff_dir/tcm_decoder_$corner.lib $handoff_dir/tcm_decoder_$corner.spef] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "$file was not written"
    }
}
puts "wrote the $corner views in $handoff_dir"
