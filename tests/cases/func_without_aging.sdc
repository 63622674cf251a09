# CLOCKS
create_clock -name clk -period 12.82 [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.385 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# MODE
# test_mode is static and 0 in operation, so the clock mux passes ring_clk
# to the ring segment and both reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in operation, which holds the scan muxes on their data input
# and leaves each clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
# The SRAMs have a typical view only, so they get a wider margin.
set_timing_derate -late -cell_delay 1.16 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# LIMITS
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.60 [all_clocks]

# PORT LOADS
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# CORE INTERFACE
set core_inputs [get_ports {in_valid in_data[*] in_port[*] in_sos in_eos out_ready}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_port[*] out_eos}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5.8 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 5.1 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# The chain ends are plain core paths in operation, so they keep the core
# budgets and a hold check.
set_input_delay {*}$outside -max 5.8 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5.1 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RING INTERFACE
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 40.0 $ring_inputs
set_input_delay {*}$ring_side -min 0.0 $ring_inputs
set_output_delay {*}$ring_side -max 40.0 [get_ports ring_out]
set_output_delay {*}$ring_side -min 0.0 [get_ports ring_out]

# RESETS
# rst_n is asynchronous and reaches only the clear pins of its two-flop
# synchronizer. Assertion is bounded to one core cycle, and removal is not
# checked because the synchronizer takes the release at any time.
set_max_delay -ignore_clock_latency 12.82 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous too. The ring counts its recovery edges only if
# the release is at least 5 ns clear of a ring_clk edge at the pin, so the
# path to the synchronizer is kept under 4 ns.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# The enable vector and the counter snapshot cross between clk and ring_clk
# in hold registers qualified by two-flop request and acknowledge
# synchronizers. Each crossing path is bounded to one core cycle, so every
# bit settles before the qualifying toggle is seen, and hold has no meaning
# between the two clocks.
set_max_delay -ignore_clock_latency 12.82 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 12.82 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
