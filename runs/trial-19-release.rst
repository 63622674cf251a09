trial-19: make signoff, the release runs and the hand-off of release 1.5
========================================================================

Run trial-18 mended the counter snapshot at a core reset, laid out the
base, the ECO and the derivative again from the mended netlist, and
signed off the base; the ECO's sign-off failed its electrical check, and
commit a656bd2 changed the ECO script. This run builds release 1.5 from
commit df09bd9 in a clean clone and signs all three configurations off.

``make signoff LAYOUT_THREADS=12 SIGNOFF_CORES=10`` ran in a clean clone of
df09bd9, with its build folder under ``/var/cache`` and empty, on the
machine of trial-18. Nothing else ran beside it until the derivative's
sign-off, beside which ``make eco-handoff`` and ``make compact-handoff``
ran in the same checkout at low priority. ``make signoff`` took 158
minutes, of which the three sign-off runs took 44, 42 and 36 minutes.
``make release`` followed in the same checkout.

The base
--------

The base's flow reports equal those of trial-18 line for line (clk mean
arrival 3.456 ns at ss, register skew 0.421 ns, port-register skew 0.246
ns, 43 hold cells, 30,007 standard cells routed), and so do its sign-off's
figures. The project's checks on the routed base and the sign-off:

.. code-block:: text

   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside (table in build/layout/final.trunk.rpt)
   FAIL trunk: 1 pieces short of the rule, listed in build/layout/trunk_damaged.trunk.rpt
   PASS scan_chains: 4 chains of 1287/1286/1286/1286 flops, none ending on one of 7 synchronizer first stages, 86 idle spare registers left out
   PASS spare_reach: 5145 registers within 250 um of 86 spare registers, the worst u_points.low_capture\[2\]\[28\]$_DFFE_PP_ is 212.2 um from the nearest spare register spare_c04r2_sdfrtn
   scan shift PASS: 4 chains, 5145 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 2654 s
   figures: ... cell_area_um2=3.0318e+05 wire_length_um=1.4931e+06 power_mw=102.15 period_ns=12.82 setup_slack_ns=0.49726 hold_slack_ns=0.033258 ...
   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        68       28.97    4.997    0.278   1784.11    465.12       5.00        3.0    PASS  u_points.high_capture\[2\]\[14\]$_DFFE_PP_
   VSS        70       28.97    5.164    0.287   1055.47   1365.73       5.16        3.0    PASS  TAP_TAPCELL_ROW_498_44872

The damaged copies of the trunk, the grid and the clock summary failed, as
they must.

The ECO
-------

With the script of a656bd2 the ECO used the same three spares as in
trial-18 (``spare_d3_sdfrtn``, ``spare_d3_or2``, ``spare_d3_mux2``), now
with ``test_mode`` from the nearest net of its buffer tree:

.. code-block:: text

   spares used: spare_d3_sdfrtn spare_d3_or2 spare_d3_mux2
   setup at slow: WNS 0.496 ns, TNS 0.000 ns
   clk mean arrival: 3.457 ns slow, 1.277 ns fast
   scan shift PASS: 4 chains, 5146 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.563 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.458 ns after the rising edge at the pin, slack 1.261 ns to the 40 ns budget from the mean arrival 2.076 ns
   FAIL earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 1.284 ns after the rising edge, at least 40 ns
   the base failed the ring_out check as expected
   PASS  electrical   19 of 19 items passed, 757 s
   PASS  drc          3 of 3 items passed, 2493 s
   figures: ... cell_area_um2=3.0318e+05 wire_length_um=1.4941e+06 power_mw=102.15 period_ns=12.82 setup_slack_ns=0.49726 hold_slack_ns=0.033097 ...
   SIGNOFF PASS tcm_decoder-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   VDD        68       28.97    4.997    0.278   1784.11    465.12       5.00        3.0    PASS  u_points.high_capture\[2\]\[14\]$_DFFE_PP_
   VSS        70       28.97    5.164    0.287   1055.47   1365.73       5.16        3.0    PASS  TAP_TAPCELL_ROW_498_44872

Against the failing ECO of trial-18 the new connection moved the wire
length from 1.49435e+06 to 1.49405e+06 um and the worst hold from
+0.033336 to +0.033097 ns; its port-register skew reads 0.245 ns.

The derivative
--------------

The derivative's flow reports equal those of the second clone of trial-18
(clk mean arrival 3.320 ns, register skew 0.451 ns, port-register skew
0.264 ns in both modes, 25 hold cells, 31,401 standard cells routed), and
its layout draws the same pictures (``trial-18-compact.png`` is
byte-identical to ``make compact-spare-picture`` of this build). Its
checks and sign-off:

.. code-block:: text

   PASS scan_chains: 4 chains of 1287/1286/1286/1287 flops, none ending on one of 7 synchronizer first stages, 90 idle spare registers left out, a falling-edge register heading chain 3
   PASS spare_reach: 5146 registers within 250 um of 90 spare registers, the worst u_tbu.sliced_x\[1\]\[47\]$_DFF_P_ is 202.6 um from the nearest spare register spare_c04r0_sdfrtn
   scan shift PASS: 4 chains, 5146 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.515 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.411 ns after the rising edge at the pin, slack 1.539 ns to the 40 ns budget from the mean arrival 2.312 ns
   PASS  electrical   19 of 19 items passed
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=3.0676e+05 wire_length_um=1.459e+06 power_mw=102.34 period_ns=12.82 setup_slack_ns=0.30761 hold_slack_ns=0.031301 ...
   SIGNOFF PASS tcm_decoder_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        64       29.08    5.191    0.288   1848.05    470.56       5.19        3.0    PASS  u_ring.g_port\[0\].framing_errors\[7\]$_DFF_PN0_
   VSS        64       29.08    5.467    0.304   1060.07    456.96       5.47        3.0    PASS  rebuffer832
   FAIL trunk: 1 pieces short of the rule, listed in build/compact/layout/trunk_damaged.trunk.rpt
   trunk: 97 clock nets above the leaf level, 31691.72 um of wire, 100.000% on met4-met5 at 2 times the least width
   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside (table in build/compact/layout/final.trunk.rpt)

Its worst setup at ss is +0.308 ns in ``func``, inside the traceback
unit (``u_tbu.subset[5][1]`` to ``u_tbu.pair_sum[0][8]``), and +2.381 ns
in ``shift``; its worst hold at ff is +0.031 ns in ``shift``. The
registers' clock slew at tt is 142.9 ps at the sign-off.

The 'tool:' row on clock-path slew was tried again on this layout. The
flow's timer reads three clock nets over the constraints' clock-path limit
of 0.40 ns at ss: 0.45 ns on ``clknet_0__00644_``, below the clock gate
of the counter hold register (``u_ring.u_gate_snapshot``), at its driver
and 16 loads; 0.42 ns on ``clknet_0_u_ring_reset_clk``, the ring
segment's root after the clock mux; and 0.41 ns on ``clknet_4_2_0_clk``.
The sign-off's effective constraints for ss carry
``set_max_transition -clock_path 0.400000`` on ``clk`` and ``ring_clk``,
and its electrical check passed with ``0 pins over; worst
u_points.u_high_0.u_macro/addr0[2] 0.5253 ns (at most 0.75)``, so it
still does not hold the clock pins to the clock-path limit, and the row
stays.

Before and after the mend
-------------------------

Release 1.4 (run trial-17) against release 1.5 (this run). The ECO of
release 1.4 is that of release 1.2 on the base of release 1.2. All
figures are the sign-off's or, for the clock figures, ``make
clock-report``'s at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.4
     - base 1.5
     - ECO 1.4
     - ECO 1.5
     - compact 1.4
     - compact 1.5
   * - worst setup at ss
     - +0.324 ns
     - +0.497 ns
     - +0.323 ns
     - +0.497 ns
     - +0.256 ns
     - +0.308 ns
   * - worst hold at ff
     - +0.092 ns
     - +0.033 ns
     - +0.092 ns
     - +0.033 ns
     - +0.031 ns
     - +0.031 ns
   * - clk mean arrival
     - 3.222 ns
     - 3.456 ns
     - 3.224 ns
     - 3.457 ns
     - 3.072 ns
     - 3.320 ns
   * - register skew
     - 0.282 ns
     - 0.421 ns
     - 0.282 ns
     - 0.421 ns
     - 0.256 ns
     - 0.451 ns
   * - port-register skew, both modes
     - 0.181 ns
     - 0.246 ns
     - 0.180 ns
     - 0.245 ns
     - 0.158 ns
     - 0.264 ns
   * - hold cells
     - 468
     - 43
     - 468
     - 43
     - 62
     - 25
   * - cell area
     - 306,544 um2
     - 303,185 um2
     - 306,544 um2
     - 303,185 um2
     - 308,045 um2
     - 306,755 um2
   * - power, sustained workload
     - 102.11 mW
     - 102.15 mW
     - 102.11 mW
     - 102.15 mW
     - 102.44 mW
     - 102.34 mW
   * - registers' clock slew at tt
     - 139.8 ps
     - 145.2 ps
     - 140.9 ps
     - 145.2 ps
     - 146.6 ps
     - 142.9 ps
   * - static drop from the strap ends, worse rail
     - 0.314%
     - 0.287%
     - 0.314%
     - 0.287%
     - 0.306%
     - 0.304%
   * - synthesized cells
     - 23,172
     - 23,359
     - 24,863
     - 24,801
     - 24,863
     - 24,801

Release runs
------------

``make release`` in the same checkout (105 minutes, with local CI beside
the base's run) compared each configuration with the record that
``make signoff`` had written:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hand-off
--------

``make eco-handoff`` and ``make compact-handoff`` wrote the views of
both outlines and read each abstract back:

.. code-block:: text

   abstract: 128 signal pins on their edges and layers, 69 supply straps on met5, routing layers closed
   clk mean arrival at the registers: 3.338 ns                      (ECO, ss_100C_1v60)
   abstract: 128 signal pins on their edges and layers, 64 supply straps on met5, routing layers closed
   clk mean arrival at the registers: 3.154 ns                      (derivative, ss_100C_1v60)

Each wrote one corner's timing views in a session of its own. The supply
tables equal those of releases 1.2 and 1.4; the pins moved with the new
placement (``in_valid`` from y = 711.62 to 666.74 um in the base), so the
pin and spare tables of the integration notes were written again by
``flow/pin_table.py`` and ``flow/spare_table.py`` from this build's pin
lists and routed DEFs, and the notes' clock, scan, supply, drop and
``ring_out`` figures come from this run. The clock tree paths of the
base's Liberty models now end up to 0.075 ns from the mean arrival (at
ss), against 0.03 ns before.

The picture ``trial-19-eco.png`` is ``make eco-final``'s spare picture of
this build, with the three spares of cluster d3 in use. The base's and the
derivative's pictures of this build are byte-identical to
``trial-18-base.png`` and ``trial-18-compact.png``.

Local CI (``.ci/run`` in a clean clone of daa5f58, empty HOME) passed in
19 minutes beside the base's release run::

   17 passed, 0 failed
   real    18m31.683s

Not run or not checked
----------------------

- The hand-off views were not compared file by file with those of
  release 1.4, and the Liberty models were not read by a chip timer.
- The 2 ns least reset pulse rests on the base's reset paths; the
  derivative's were not read.
- The derivative's three clock nets over the clock-path slew limit were
  not repaired; they stay in ``signoff/pending``.
