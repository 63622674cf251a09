trial-21: make signoff and the hand-off of release 1.6
======================================================

Run trial-20 found why the clock trees of release 1.5 came out later and
more skewed than release 1.4's, and commit 08a5e62 changed the clock tree
stage and the routed balance step of the flow accordingly. This run
builds release 1.6 from commit 08a5e62 in a clean clone and signs all
three configurations off.

``make signoff LAYOUT_THREADS=12 SIGNOFF_CORES=10`` ran in a clean clone of
08a5e62, with its build folder under ``/var/cache`` and empty, on the
machine of trial-20. Beside it ran local CI (twice, at low priority),
two scratch layouts of the derivative (trials 20r and 20s, at low
priority during the base's sign-off), ``make eco-handoff`` during the
ECO's sign-off and ``make compact-handoff`` during the derivative's, in
the same checkout at low priority. ``make signoff`` took 139 minutes, of which the three sign-off runs took about 36, 35 and 34 minutes (their DRC ended last, at 2165, 2110 and 2040 s).

The base
--------

The base's flow reports equal those of trial 20k line for line (clk mean
arrival 3.146 ns at ss, register skew 0.197 ns, port-register skew 0.117
ns, 54 hold cells). Its placement equals that of trial-19: the hand-off's
pin list, supply table, ring register map and scan chain report are
byte-identical to release 1.5's. The project's checks on the routed base
and the sign-off:

.. code-block:: text

   balance clk: 35 cells resized (3 clock buffers downsized) in 35 rounds, 10821 trials; skew 0.449 to 0.190 ns, mean 3.069 to 3.136 ns; 17 pin wires kept
   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside (table in build/layout/final.trunk.rpt)
   FAIL trunk: 1 pieces short of the rule, listed in build/layout/trunk_damaged.trunk.rpt
   PASS scan_chains: 4 chains of 1287/1286/1286/1286 flops, none ending on one of 7 synchronizer first stages, 86 idle spare registers left out
   PASS spare_reach: 5145 registers within 250 um of 86 spare registers, the worst u_points.low_capture\[2\]\[28\]$_DFFE_PP_ is 212.2 um from the nearest spare register spare_c04r2_sdfrtn
   scan shift PASS: 4 chains, 5145 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS  power        4 of 4 items passed, 661 s
   PASS  electrical   19 of 19 items passed, 681 s
   PASS  slack        48 of 48 items passed, 681 s
   PASS  clocks       13 of 13 items passed, 782 s
   PASS  drc          3 of 3 items passed, 2165 s
   figures: ... cell_area_um2=3.0217e+05 wire_length_um=1.5057e+06 power_mw=102.02 period_ns=12.82 setup_slack_ns=0.11062 hold_slack_ns=0.031138 ...
   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        68       28.90    5.026    0.279   1802.51    476.00       5.03        3.0    PASS  clkbuf_leaf_50_clk
   VSS        70       28.90    5.819    0.323   1138.27   1365.73       5.82        3.0    PASS  TAP_TAPCELL_ROW_498_44878

The damaged copies of the trunk, the grid and the clock summary failed, as
they must. The base's worst setup at ss is +0.111 ns in ``func`` (+0.497
ns in release 1.5): the tree comes 0.31 ns earlier on average, and the
paths from the SRAMs, clocked by their own tree, have that much less
time. Its registers' clock slew at tt is 141.0 ps.

The ECO
-------

.. code-block:: text

   spares used: spare_d3_sdfrtn spare_d3_or2 spare_d3_mux2
   PASS scan_chains: 4 chains of 1287/1286/1287/1286 flops, none ending on one of 7 synchronizer first stages, 85 idle spare registers left out, a falling-edge register heading chain 2
   scan shift PASS: 4 chains, 5146 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.503 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.254 ns after the rising edge at the pin, slack 1.471 ns to the 40 ns budget from the mean arrival 2.124 ns
   FAIL earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 1.198 ns after the rising edge, at least 40 ns
   the base failed the ring_out check as expected
   PASS  electrical   19 of 19 items passed, 597 s
   PASS  slack        48 of 48 items passed, 601 s
   PASS  power        4 of 4 items passed, 633 s
   PASS  clocks       13 of 13 items passed, 688 s
   PASS  drc          3 of 3 items passed, 2110 s
   figures: ... cell_area_um2=3.0217e+05 wire_length_um=1.5066e+06 power_mw=102.03 period_ns=12.82 setup_slack_ns=0.11062 hold_slack_ns=0.031104 ...
   SIGNOFF PASS tcm_decoder-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   VDD        68       28.90    5.026    0.279   1802.51    476.00       5.03        3.0    PASS  clkbuf_leaf_50_clk
   VSS        70       28.90    5.819    0.323   1138.27   1365.73       5.82        3.0    PASS  TAP_TAPCELL_ROW_498_44878

The ECO's clock report reads a clk mean arrival of 3.146 ns, a register
skew of 0.197 ns and a port-register skew of 0.118 ns, with 54 hold
cells. The clock report counts the rising-edge registers. The sign-off's
own figures for the ECO also count the falling-edge register that
launches ``ring_out`` (``spare_d3_sdfrtn``), which in ``shift`` is on
``clk`` and reads 3.358 ns against the mean of 3.154 ns:

.. code-block:: text

   port_skew/shift/ss_100C_1v60/clk pass 0.20395 ns (at most 1.5), spare_d3_sdfrtn/CLK_N at 3.358, mean 3.154; 0 of 5146 port registers over

so the sign-off records a register skew of 0.292 ns and a port-register
skew of 0.204 ns for the ECO, against 0.197 and 0.118 ns for the base. In
release 1.5 the rising-edge registers set both (0.421 and 0.245 ns at
the sign-off).

The derivative
--------------

The derivative's flow reports equal those of trial 20o (clk mean arrival
2.812 ns, register skew 0.187 ns, port-register skew 0.112 ns in both
modes, 39 hold cells, 31,222 standard cells routed). Its checks and
sign-off:

.. code-block:: text

   balance clk: 32 cells resized (20 clock buffers downsized) in 13 rounds, 5233 trials; skew 0.359 to 0.160 ns, mean 2.738 to 2.777 ns; 26 pin wires kept
   PASS scan_chains: 4 chains of 1287/1286/1286/1287 flops, none ending on one of 7 synchronizer first stages, 90 idle spare registers left out, a falling-edge register heading chain 3
   PASS spare_reach: 5146 registers within 250 um of 90 spare registers, the worst u_tbu.sliced_x\[1\]\[47\]$_DFF_P_ is 202.6 um from the nearest spare register spare_c04r0_sdfrtn
   scan shift PASS: 4 chains, 5146 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.511 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.402 ns after the rising edge at the pin, slack 1.509 ns to the 40 ns budget from the mean arrival 2.192 ns
   PASS  lvs          10 of 10 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 2040 s
   SIGNOFF PASS tcm_decoder_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        64       29.17    5.225    0.290   1848.05    470.56       5.23        3.0    PASS  u_ring.g_port\[0\].framing_errors\[7\]$_DFF_PN0_
   VSS        64       29.17    5.592    0.311   1049.26    456.96       5.59        3.0    PASS  rebuffer308
   trunk: 73 clock nets above the leaf level, 30099.28 um of wire, 100.000% on met4-met5 at 2 times the least width
   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside (table in build/compact/layout/final.trunk.rpt)

The damaged copy of its trunk failed, as it must. Its worst setup at ss is
+0.228 ns in ``func`` and +2.557 ns in ``shift``, its worst hold at ff
+0.035 ns in ``shift``. Its power is 102.50 mW, over release 1.4's 102.44
mW (run record of trial-20). The registers' clock slew at tt is 149.7 ps,
0.3 ps under the sign-off's limit.

The 'tool:' row on clock-path slew was tried again. The flow's timer reads
one clock net over 0.40 ns at ss, ``clknet_0_clk_split`` at 0.481 ns on 4
pins; the sign-off's effective constraints carry
``set_max_transition -clock_path 0.400000`` on both clocks, and its
electrical check passed with ``0 pins over; worst
u_points.u_high_1.u_macro/addr0[0] 0.4545 ns (at most 0.75)``. The row
stays.

Before and after
----------------

Release 1.4 (run trial-17), release 1.5 (run trial-19) and release 1.6
(this run). All figures are the sign-off's or, for the clock figures,
``make clock-report``'s at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.4
     - base 1.5
     - base 1.6
     - ECO 1.4
     - ECO 1.6
     - compact 1.4
     - compact 1.5
     - compact 1.6
   * - worst setup at ss
     - +0.324 ns
     - +0.497 ns
     - +0.111 ns
     - +0.323 ns
     - +0.111 ns
     - +0.256 ns
     - +0.308 ns
     - +0.228 ns
   * - worst hold at ff
     - +0.092 ns
     - +0.033 ns
     - +0.031 ns
     - +0.092 ns
     - +0.031 ns
     - +0.031 ns
     - +0.031 ns
     - +0.035 ns
   * - clk mean arrival
     - 3.222 ns
     - 3.456 ns
     - 3.146 ns
     - 3.224 ns
     - 3.146 ns
     - 3.072 ns
     - 3.320 ns
     - 2.812 ns
   * - register skew
     - 0.282 ns
     - 0.421 ns
     - 0.197 ns
     - 0.282 ns
     - 0.197 ns
     - 0.256 ns
     - 0.451 ns
     - 0.187 ns
   * - port-register skew, both modes
     - 0.181 ns
     - 0.246 ns
     - 0.117 ns
     - 0.180 ns
     - 0.118 ns
     - 0.158 ns
     - 0.264 ns
     - 0.112 ns
   * - hold cells
     - 468
     - 43
     - 54
     - 468
     - 54
     - 62
     - 25
     - 39
   * - cell area
     - 306,544 um2
     - 303,185 um2
     - 302,170 um2
     - 306,544 um2
     - 302,170 um2
     - 308,045 um2
     - 306,755 um2
     - 306,099 um2
   * - power, sustained workload
     - 102.11 mW
     - 102.15 mW
     - 102.02 mW
     - 102.11 mW
     - 102.03 mW
     - 102.44 mW
     - 102.34 mW
     - 102.50 mW
   * - clock tree power
     - not read
     - 7.62 mW
     - 7.42 mW
     - not read
     - 7.42 mW
     - not read
     - 7.75 mW
     - 7.88 mW
   * - registers' clock slew at tt
     - 139.8 ps
     - 145.2 ps
     - 141.0 ps
     - 140.9 ps
     - 141.0 ps
     - 146.6 ps
     - 142.9 ps
     - 149.7 ps
   * - static drop from the strap ends, worse rail
     - 0.314%
     - 0.287%
     - 0.323%
     - 0.314%
     - 0.323%
     - 0.306%
     - 0.304%
     - 0.311% (5.225 and 5.592 mV)

The ECO's skews are the clock report's; the sign-off's own figures for it
are 0.292 and 0.204 ns (see The ECO). The clock tree power is the
sign-off's ``clock_power_mw``.

Hand-off
--------

``make eco-handoff`` wrote the views of the base outline from the ECO's
database and read its abstract back. The pin list, supply table, ring
register map and scan chain report are byte-identical to those of
release 1.5, and so are the pin and spare tables of the integration
notes, which ``flow/pin_table.py`` and ``flow/spare_table.py`` wrote again
from them. The clock table comes from ``tcm_decoder_CORNER_clocks.rpt``
and the Liberty models: at ss the mean arrival of ``clk`` in the
hand-off's own session is 3.027 ns, and the Liberty model's clock tree
paths are 0.808 ns (the SRAMs) and 3.054 ns, 0.027 ns from the mean.
Its read-back:

.. code-block:: text

   abstract: 128 signal pins on their edges and layers, 69 supply straps on met5, routing layers closed

``make compact-handoff`` wrote the derivative's views and read its abstract
back; its pin list, supply table, ring register map and scan chain report
are byte-identical to release 1.5's, as are its pin and spare tables. In
the hand-off's own session at ss its clk mean arrival is 2.646 ns, and
the Liberty model's clock tree paths are 1.000 and 2.644 ns:

.. code-block:: text

   abstract: 128 signal pins on their edges and layers, 64 supply straps on met5, routing layers closed

Not run
-------

- ``make release`` on any of the three configurations.
- A file-by-file comparison of the hand-off views with release 1.5's
  beyond the pin list, the supply table, the ring register map and the
  scan chain report of both outlines, which are byte-identical; the LEF,
  Liberty models, SPEF, netlists and GDS were not compared.
- The power of trials 20r and 20s, and any further trial of the
  derivative's power.
- Carried over: the derivative's reset paths against the 2 ns least
  pulse, the DRC deck's density rules, the SRAMs' insides, LVS of the
  netlist with supplies, and the trellis equations against the standard.
