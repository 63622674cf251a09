--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -1,6 +1,10 @@
 # CLOCKS
 create_clock -name clk -period 12.82 [get_ports clk]
-create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
+# ring_clk is high for 45 to 55 ns. The latest fall is timed, because
+# ring_out leaves on the falling edge and then has the least time left.
+# Paths into the falling-edge register of ring_out get 55 ns here, so they
+# are checked again with the earliest fall on the routed design.
+create_clock -name ring_clk -period 100.0 -waveform {0 55} [get_ports ring_clk]
 set_clock_uncertainty -setup 0.385 [get_clocks {clk ring_clk}]
 set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]
 
@@ -48,10 +52,15 @@
 set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
 
 # RING INTERFACE
-set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
+set ring_strobes [get_ports {ring_shift ring_capture ring_update}]
 set ring_side [at_mean_arrival ring_clk]
-set_input_delay {*}$ring_side -max 40.0 $ring_inputs
-set_input_delay {*}$ring_side -min 0.0 $ring_inputs
+set_input_delay {*}$ring_side -max 40.0 $ring_strobes
+set_input_delay {*}$ring_side -min 0.0 $ring_strobes
+# The previous segment sends ring_in from its falling edge, up to 60 ns
+# after the rising edge, so ring_in gets 60 ns instead of the 40 ns budget.
+set_input_delay {*}$ring_side -max 60.0 [get_ports ring_in]
+set_input_delay {*}$ring_side -min 0.0 [get_ports ring_in]
+# ring_out keeps its 40 ns budget, at least 5 ns after the latest fall.
 set_output_delay {*}$ring_side -max 40.0 [get_ports ring_out]
 set_output_delay {*}$ring_side -min 0.0 [get_ports ring_out]
 
@@ -77,3 +86,8 @@
 set_max_delay -ignore_clock_latency 12.82 -from [get_clocks ring_clk] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
 set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
+# The falling-edge register of ring_out heads a scan chain, so one scan_in
+# reaches ring_clk. In operation scan_en is low and that input is not read,
+# so the path is bounded by the shortest half period of ring_clk instead of
+# one core cycle.
+set_max_delay -ignore_clock_latency 45.0 -from [get_ports {scan_in[*]}] -to [get_clocks ring_clk]
