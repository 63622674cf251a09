# CLOCKS
# In test mode the clock mux feeds the ring segment from clk, so one clock
# times the core, the ring segment and the paths between them.
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.385 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# test_mode at 1 selects clk at the clock mux and bypasses both reset
# synchronizers. scan_en is left free, so that shift and capture paths are
# both timed.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -late -cell_delay 1.11
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
# The SRAMs have a typical view only, so they get a wider margin.
set_timing_derate -late -cell_delay 1.16 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# LIMITS
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.40 [all_clocks]

# PORT LOADS
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max 20.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# CORE INTERFACE
# Capture cycles launch from and capture into the core ports, so they keep
# their operating budgets, which are tighter than the tester needs.
set core_inputs [get_ports {in_valid in_data[*] in_port[*] in_sos in_eos out_ready}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_port[*] out_eos}]
set_input_delay {*}$outside -max 5.8 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 5.1 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# RING INTERFACE AND RESETS
# The ring segment runs on clk here, and the tester drives the ring strobes
# and both resets like the scan ports. With the synchronizers bypassed the
# resets reach the clear pins directly, so recovery and removal are timed.
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$outside -max 20.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 20.0 [get_ports ring_out]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out]
set_input_delay {*}$outside -max 20.0 [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n ring_rst_n}]
