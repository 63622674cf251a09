# DESIGN
set design tcm_decoder
set threads $::env(LAYOUT_THREADS)
set netlist $::env(SYNTH_NETLIST)
# An ECO times its database with the constraints of its own copy.
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]

# KIT
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF)
set slow_lib $::env(SLOW_LIB)
set sram_lef $::env(SRAM_LEF_VIEW)
set sram_lib $::env(SRAM_LIB_VIEW)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set site_name unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
# conb_1 and and2_0 break the npc.2 spacing rule against some neighbours
# (the sign-off's DRC found eight markers, each on the left edge of an
# and2_0), so both get a site of padding on each side at every legalization.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set cell_prefix sky130_fd_sc_hd__

# Probe cells have shapes on every layer, and the low-power cells belong to
# other supply domains. Clock buffers and inverters are kept for the clock
# tree and delay cells for hold repair, as in synthesis.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
}

# FLOORPLAN
# Both outlines come from one script: the base, and the compact derivative
# with the output memories turned into a column at the east edge.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]

# Macros by unit and bank
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_paths {
    P0L u_points.u_low_0
    P1L u_points.u_low_1
    P2L u_points.u_low_2
    P0H u_points.u_high_0
    P1H u_points.u_high_1
    P2H u_points.u_high_2
    S0  u_survivor.u_bank_0
    S1  u_survivor.u_bank_1
    O0  u_output.u_bank_0
    O1  u_output.u_bank_1
}

# Rows from west to east. Port-0 pins face the band: R0 or MY in the north
# row, MX or R180 in the south row. Neighbours are mirrored so that the
# control edges of P0/P1 and P2/S share a channel. The column stands at the
# east edge, its north macro first: port-0 data pins face west, control
# pins face the opening between the two, and the two are mirror images.
# The clock channel is named by the south macros on either side of it.
#
# Utilization counts every flop at the area of its scan flop, because the
# flops are swapped after the floorplan. The base core was fixed at RTL
# freeze from the 48% rule on the netlist of run trial-02, in whole rows
# and sites, and is never enlarged. The compact core is set by its die-area
# goal, and its utilization follows from it. Both outlines repair their
# routed wires once more: they balance the clock tree there and repair hold
# there alone, so their clock tree and global route stages repair no hold.
# Both hold their clock trunk: once routed within the trunk rule, the trunk
# nets keep FIXED wires, which later routing leaves in place
# (flow/route_steps.tcl). The base took these from the derivative after the
# snapshot fix, when its own steps gave a register skew of 0.569 ns and 824
# hold cells (0.421 ns and 43 with them, run trial-18).
set arrangements {
    base {
        utilization 0.48
        core {3601.34 1800.64}
        north {P0L MY P1L R0 P2L MY S0 R0 O0 MY}
        south {P0H R180 P1H MX P2H R180 S1 MX O1 R180}
        column {}
        clock_channel {P2H S1}
        east_pins band
        routed_repair 1
        trunk_hold 1
        clock_leaf_fanout 24
        clock_net_load 0.14
        clock_trunk_downsize 0
        clock_root_relay 0
    }
    compact {
        utilization 0.545
        core {3377.32 1689.12}
        north {P0L MY P1L R0 P2L MY S0 R0}
        south {P0H R180 P1H MX P2H R180 S1 MX}
        column {O0 MXR90 O1 R270}
        clock_channel {P2H S1}
        east_pins opening
        routed_repair 1
        trunk_hold 1
        clock_leaf_fanout 23
        clock_net_load 0.18
        clock_trunk_downsize 1
        clock_root_relay 1
    }
}
if {![dict exists $arrangements $outline]} {
    error "no arrangement for the outline $outline"
}
set arrangement [dict get $arrangements $outline]
set utilization [dict get $arrangement utilization]
set frozen_core [dict get $arrangement core]      ;# um
set north_row [dict get $arrangement north]
set south_row [dict get $arrangement south]
set macro_column [dict get $arrangement column]
set clock_channel_macros [dict get $arrangement clock_channel]
set east_pin_region [dict get $arrangement east_pins]
set routed_repair [dict get $arrangement routed_repair]
set trunk_hold [dict get $arrangement trunk_hold]
set aspect_ratio 2.0            ;# width over height, core and die

# Die margins are whole sites and rows (44 sites, 4 rows), so the core is
# not moved when it is snapped. The die is then 2:1 within 0.2%.
set margin_x 20.24
set margin_y 10.88

set edge_gap 20.0               ;# macro to core edge, room for the port-1 ties
set back_gap 15.0               ;# port-1 edges back to back
set control_min 40.0            ;# narrowest control channel accepted
set macro_halo 5.0

# Taps
# The sign-off rule asks for a tap within 15 um along both wells. Row pieces
# shorter than the tap distance get none, so they are removed and narrow
# gaps are blocked.
set tap_distance 14.0

# PINS
set pin_layer_horizontal met3   ;# west and east edges
set pin_layer_vertical met4     ;# south edge
set pin_edges {
    west  {in_*}
    east  {out_*}
    south {clk rst_n ring_* test_mode scan_en scan_in* scan_out*}
}
# clk and the ring go through the control channel that opens onto the
# forward datapath, the other south pins through the second one.
set clock_channel_pins {clk ring_*}

# ROUTING LAYERS
set signal_layers met1-met5
set clock_layers met3-met5
set power_layers {met4 met5}

# POWER GRID
# Block pins are on met5 only, at the ends of the horizontal straps on the
# west and east edges. With 110 mW spread over the core (logic estimate
# plus 5 mW for each SRAM) a met5 strap fed from both ends drops about
# 0.44 mV times pitch over width, so 54.4 over 3.2 gives some 7.5 mV, under
# half a percent of 1.8 V. The met4 straps and met1 rails add well under
# 1 mV at these pitches, which leaves most of the 3% for the vias and for
# an error in the power estimate.
set rail_width 0.48
set met4_width 1.6
set met4_pitch 27.6
set met4_offset 13.8
set met5_width 3.2
set met5_pitch 54.4
set met5_offset 27.2

# Vias from the ring straps of a turned macro down to its ring pieces and to
# the core's met4 straps, each a single cut.
set ring_via_name M4M5_PR
set ring_via_pitch 3.2          ;# um along a ring piece
set ring_strap_space 1.6        ;# um, met5 spacing from a ring strap to a core strap

# No met4 strap comes within this distance of the port-0 pin edge of a
# macro, across the span of its port-0 pins, to leave the pin escapes free.
set pin_keepout_depth 20.0

# SCAN
set scan_chains 4
set scan_clock clk              ;# clock of the flops at the chain ends
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_buffer sky130_fd_sc_hd__buf_4             ;# scan_en leaves
set scan_branch_buffer sky130_fd_sc_hd__buf_8      ;# scan_en branches
set scan_output_buffer sky130_fd_sc_hd__buf_2
set scan_enable_fanout 16       ;# sinks per leaf buffer of the scan_en tree
set scan_enable_branch 12       ;# buffers per buffer above the leaves

# First stages of synchronizers never end a chain. They are the flops named
# stage1, and in each reset synchronizer also the flop that feeds the other,
# whatever its name.
set sync_first_stage_pattern {(^|[./])stage1($|[.$\[])}
set reset_sync_instances {u_core_reset u_ring_reset}

# PLACEMENT
set place_density 0.60
set place_seed 1
set max_fanout 20
set repair_margin 10            ;# percent of slew and load limits left for routing
set max_displacement 50

# SPARE CELLS
# One mix in every cluster, as the plan derives it. The cluster grid is
# fine enough that every point of the band lies within 250 um of a spare
# register, and the densest grid cells get a second cluster.
set spare_mix {
    inv0   sky130_fd_sc_hd__inv_2
    inv1   sky130_fd_sc_hd__inv_2
    nand2  sky130_fd_sc_hd__nand2_2
    nor2   sky130_fd_sc_hd__nor2_2
    and2   sky130_fd_sc_hd__and2_2
    or2    sky130_fd_sc_hd__or2_2
    xor2   sky130_fd_sc_hd__xor2_2
    mux2   sky130_fd_sc_hd__mux2_2
    buf    sky130_fd_sc_hd__buf_2
    sdfrtp sky130_fd_sc_hd__sdfrtp_1
    sdfrtn sky130_fd_sc_hd__sdfrtn_1
}
set spare_tie_high {nand2/A nand2/B and2/A and2/B xor2/A xor2/B mux2/A1}
set spare_pitch 330.0           ;# um, grid of clusters over the band
set spare_dense_clusters 6
set spare_pin_inset 30.0        ;# um from the core edge
set spare_pin_groups {
    west {in_*}
    east {out_*}
    ring {ring_*}
    test {test_mode scan_* rst_n}
}
set spare_register_reach 250.0  ;# um, register to the nearest spare register
set spare_pin_reach 100.0       ;# um, pin group to its cluster
set spare_share {1.0 2.0}       ;# percent of the placed standard cells

# CORNERS AND MODES
# Hold is repaired at the fast corner. The SRAMs have a typical view only,
# which serves both corners. From the clock tree on, the shift mode is
# timed beside func, because its scan and reset paths have hold and
# removal checks of their own.
set fast_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]

# CLOCK TREE
set clock_ports {clk ring_clk}
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_mux_cell sky130_fd_sc_hd__mux2_8
set clock_branch_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_16
set clock_root_inset 5.0        ;# um, root buffer above the core edge
set clock_group_gap 450        ;# um, free registers this close share a tap
set clock_macro_gap 100        ;# um, SRAM clock pins this close share a tap
set clock_group_least 16       ;# registers, fewer join the nearest group
set clock_feed_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set clock_balance_tolerance 0.05   ;# ns at ss_100C_1v60, late
set clock_balance_samples 40
set clock_balance_rounds 8
set clock_max_transition 0.40   ;# ns, clock paths, as the constraints give
set clock_branch_gap 500       ;# um, taps this close share a branch
set clock_branch_reach 1300     ;# um, longest branch
set hold_cells {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf*}
set clock_max_skew 0.15
set clock_buffer_distance 800   ;# um
# Every level above the leaves is a clkbuf_16, and the leaves aim at 0.23
# ns of slew at the register pins (some 145 ps at typical). Each outline
# sets the registers a leaf and the forecast load over which a net above
# the leaves gets a second driver. Left to itself, the builder fills
# leaves with up to 64 registers and built the base's tree two levels
# deeper (4.0 ns, run trial-18), and its depth jumps with the leaf size.
# At the tree stage, with clkbuf_16 above the leaves and 0.23 ns, the base
# read 3.18, 3.49, 3.14, 3.09, 3.41 and 3.97 ns of clk mean arrival with
# 20, 22, 23, 24, 26 and 32 registers a leaf, and 3.36 ns with 20 and the
# builder's sizes (run trial-20). The base takes 24. Once routed, its
# nets split at 0.14 pF gave 3.146 ns and a register skew of 0.197 ns,
# against 3.178 and 0.235 ns at 0.18 pF.
# The derivative read 3.03, 2.94, 2.78 and 3.39 ns with 20, 22, 23 and 24
# and takes 23. Once routed, its nets split at 0.18 pF gave a register
# skew of 0.187 ns and 8.31 mW in the tree, against 0.248 ns and more
# power at 0.14 pF. At 0.22 ns of slew, 20 a leaf gave 0.299 ns with
# clkbuf_16 above the leaves and 0.363 ns with the builder's sizes (run
# trial-20). Leaves of 31 ring registers had broken the clock slew limit
# at tt (run trial-18).
set clock_tree_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_slew 0.23         ;# ns at ss_100C_1v60
set clock_leaf_fanout [dict get $arrangement clock_leaf_fanout]
set clock_net_load [dict get $arrangement clock_net_load]      ;# pF by the extraction forecast
# Whether the routed balance step also tries the buffers above the leaves
# at a smaller size for power (flow/clock_balance.tcl). In the derivative
# it took 16 of them from clkbuf_16 to clkbuf_8 and the sign-off's power
# from 102.50 to 102.44 mW, with the clock report at 0.246 ns of register
# skew. In the base the step predicted 0.159 ns with it and the clock
# report read 0.288 ns, against 0.197 ns without it (run trial-22).
set clock_trunk_downsize [dict get $arrangement clock_trunk_downsize]
# Whether a clock root at the foot of the channel drives a relay at the
# foot of the band, which takes its loads (flow/cts.tcl). The derivative
# needs it for the clock-path slew limit. The base, whose worst clock-path
# slew at ss was within the limit without it, keeps its tree as it is.
set clock_root_relay [dict get $arrangement clock_root_relay]
set hold_margin 0.08             ;# ns, hold repair before routing, in the star tree's script alone
# Hold repair pads with delay cells alone. With plain buffers allowed it
# strings buf_1 cells, a few tens of ps each, into chains.
set hold_blocked_cells {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__inv_*}
set port_buffer sky130_fd_sc_hd__buf_4

# Every clock net above the leaf level runs on met4 and met5 at twice the
# least width. Spacing is left at the layer's own, because twice the
# spacing on met5 made the router taper long pieces of the trunk.
set trunk_layers met4-met5
set trunk_rule clock_trunk
set trunk_width_factor 2
set stub_reach 10.0             ;# um around a pin for the drop from met4, its jogs and tapers
set stub_length 15.0            ;# um, longest piece that counts as a pin stub

# GLOBAL ROUTE
# The slow corner's largest RC reads wires some 11% over the rules the flow
# extracts with, which makes wire slews some 20% longer.
set route_repair_margin 20      ;# percent of slew and load limits
set recover_power_percent 100   ;# share of the paths with slack given to area and power
# Routed wires are extracted for each corner with the kit's rules of that
# corner's RC (largest at slow, smallest at fast), as the sign-off times
# them, so that the last repair sees the slews and hold times that sign-off
# reads. The technology LEF gives the cuts no resistance, so they get the
# kit's figures for one cut, in ohms.
set rcx_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set openroad_exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set corner_views {
    slow    {sky130_fd_sc_hd__ss_100C_1v60.lib max}
    typical {sky130_fd_sc_hd__tt_025C_1v80.lib nom}
    fast    {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
}
set max_wire_length 500         ;# um
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30           ;# percent below the antenna ratio limits

# DETAILED ROUTE
# After detailed routing the sign-off's extraction read a 381 um net with
# 0.117 pF where the flow's read 0.070 pF, mostly coupling, and its slew
# 0.85 ns where the flow's read 0.52 ns. The last repair on routed wires
# therefore keeps a 40% margin on slew and load.
set extracted_repair_margin 40  ;# percent of slew and load limits
# The routed repair reads wires extracted one corner a session, with the
# rules and cut resistances that the sign-off extracts with. At 40% its
# slew repair put 192 buffers on 189 nets (1,070 um2) into a derivative
# whose route stage had repaired slew at 40% and then recovered power
# (run trial-15c). It keeps 10% for the hold cells and reroutes after it.
set routed_repair_margin 10     ;# percent of slew and load limits, routed repair
set routed_hold_margin 0.03     ;# ns, repair on the routed design where the outline asks for it
set clock_sink_reach 200.0      ;# um, register alone on a leaf to its buffer, in that repair
set trunk_reroute_rounds 10
set trunk_neighbour_reach 10.0   ;# um, held trunk nets routed again beside a piece that stays short
set antenna_buffer sky130_fd_sc_hd__buf_8   ;# takes long wires off macro pins

# FINISH
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
