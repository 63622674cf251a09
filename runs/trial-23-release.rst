trial-23: the derivative's clock-path slew, and make signoff of release 1.8
===========================================================================

At ss_100C_1v60 four pins of release 1.7's derivative were over the
constraints' clock-path slew limit of 0.40 ns (``set_max_transition
-clock_path``), all on ``clknet_0_clk_split``, the second half of the
``clk`` root net. The sign-off's electrical check on this machine does not
hold clock pins to that limit and passed them. This run finds the cause,
tries three arrangements of the root (trials 23a to 23d), makes the
project's own timing report fail on any pin over its slew limit, and
signs off the base, the ECO and the derivative of commit 5a156a8 from a
clean clone.

All of it ran on a new machine of the same kind, with every build folder
under ``/var/cache`` and built from empty.

Cause
-----

A build of release 1.7's head (a07910f) with ``make compact-final-timing
LAYOUT_THREADS=12`` gave the figures of trial-22: ``slew_slack -0.082``
at ss in both modes, +0.107 ns at tt and +0.188 ns at ff. On that
build's slow extraction the flow's timer reads:

.. code-block:: text

   clknet_0_clk_split   0.307 pF (0.283 pF of wire), 3 loads
     clkbuf_0_clk_split/X   (2175.3, 13.6) um   0.474 ns
     clkbuf_leaf_0_clk/A    (1906.2, 802.4) um  0.482 ns
     clkbuf_1_1__f_clk/A    (2550.2, 758.9) um  0.482 ns
     clkbuf_leaf_1_clk/A    (2173.5, 734.4) um  0.481 ns
   clknet_0_clk         0.236 pF, 2 loads, 0.370 ns at the driver, 0.376 ns at the loads
   clk (port net)       0.027 pF, 0.137 ns

The slew is the driver's, not the wire's: the clkbuf_16 at the foot of
the clock channel already reads 0.474 ns at its own output. Both halves
of the root net start at the foot of the channel, where the flow puts the
roots above the clock pin, and each runs the channel's height (about 720
um) before it spreads across the band: the heavy-net rule of the tree
stage split the root net at 0.305 pF by the forecast, but each half kept
the channel's wire, and the second half read 0.307 pF once routed. The
SRAM tree's root, which drives only its branches at the foot of the band,
reads 0.169 pF and 0.28 ns on the same run up the channel.

Trials
------

Each trial ran in a scratch clone whose build was a copy of the one above,
so that only the stages whose inputs changed ran again, with ``make
compact-clock-report LAYOUT_THREADS=12``; power, clocks, electrical and
slack are from ``signoff run signoff/tcm_decoder_compact.toml --only
power,clocks,electrical,slack`` on the same build.

23a (commit b5affec): the clk root drives only a relay, a clkbuf_16 at
the foot of the band above the clock pin, and the relay takes the root's
five loads; the heavy-net rule then split the relay's net (0.208 pF by
the forecast) beside it. The ring clock's root, whose only load is the
clock mux at the same spot, is left as it is.

.. code-block:: text

   clock root clkbuf_0_clk drives the relay clock_root_relay5834 at the hub for its 5 loads
   clock net clock_root_relay5835 at 0.208 pF: 3 of its loads moved to a second driver
   func slow: setup 0.213 hold 0.191 slew_slack 0.036 arrival_clk 3.050 arrival_ring_clk 2.255
   register skew                           slow     0.228        0.171        at most 0.150  missed
   port-register skew, both modes          slow     0.129        0.092        at most 0.100  met
   figures: power_mw=102.5 period_ns=12.82 setup_slack_ns=0.21365 hold_slack_ns=0.031436
   fail slew/func/tt_025C_1v80: 155.11 ps (at most 150), u_ring.shadow[347]$_DFFE_PN0P_/CLK; 45 of 5146 pins over

No pin was over its slew limit at any corner, but the registers of one
ring leaf broke the sign-off's 150 ps clock slew at tt. Their leaf,
``clkbuf_leaf_37_u_ring_reset_clk``, stands at the foot of the band,
about 250 um above its 22 registers in the clock channel, and was at
149.3 ps in release 1.7. At tt, against the build of a07910f, the net
that feeds it (``clknet_0_u_ring_reset_clk``, next to the relay at the
foot of the band) read 0.180 pF against 0.145 pF, the leaf's input slew
0.117 against 0.111 ns, and its own net 0.100 against 0.094 pF.

23b: as 23a, with the relay at the centroid of the root's loads, (2048.6,
801.6) um, away from the crowded foot of the band:

.. code-block:: text

   func slow: setup 0.121 hold 0.184 slew_slack 0.021 arrival_clk 3.169 arrival_ring_clk 2.410
   register skew                           slow     0.228        0.348        at most 0.150  missed
   port-register skew, both modes          slow     0.129        0.194        at most 0.100  missed

The balance step ran up to its 3.17 ns limit on the mean arrival and
left 0.348 ns of register skew. Not kept; its clocks were not signed off.

23c: 23a's relay, and in the routed repair at ss every leaf buffer whose
registers read more than the leaf slew limit (0.23 ns) moves to the
centroid of its registers, its nets routed again. It moved six leaves,
three of them of a single ring register, 356 to 369 um:

.. code-block:: text

   far leaf: clkbuf_leaf_47__00643_ at 0.243 ns moves 79 um to the centroid of its 23 registers
   far leaf: clkbuf_leaf_49_clk at 0.232 ns moves 141 um to the centroid of its 14 registers
   far leaf: clkbuf_leaf_37_u_ring_reset_clk at 0.245 ns moves 248 um to the centroid of its 22 registers
   func slow: setup 0.213 hold 0.197 slew_slack 0.035 arrival_clk 3.034 arrival_ring_clk 2.262
   register skew                           slow     0.228        0.268        at most 0.150  missed
   port-register skew, both modes          slow     0.129        0.184        at most 0.100  missed
   figures: power_mw=102.49 period_ns=12.82 setup_slack_ns=0.21385 hold_slack_ns=0.034237
   PASS  clocks       13 of 13 items passed, 495 s

The clocks passed, but the moved leaves' registers came early: the
skew of ``clk`` in ``shift``, where the ring registers are clocked through
the mux, rose to 0.268 ns.

23d (commit 5a156a8): as 23c, but only leaves of more than one register
move, and only halfway toward the centroid, as a far register does toward
its leaf buffer in the same step:

.. code-block:: text

   far leaf: clkbuf_leaf_47__00643_ at 0.243 ns moves 40 um toward the centroid of its 23 registers
   far leaf: clkbuf_leaf_49_clk at 0.232 ns moves 70 um toward the centroid of its 14 registers
   far leaf: clkbuf_leaf_37_u_ring_reset_clk at 0.243 ns moves 124 um toward the centroid of its 22 registers
   func slow: setup 0.213 hold 0.194 slew_slack 0.036 arrival_clk 3.042 arrival_ring_clk 2.239
   register skew                           slow     0.228        0.192        at most 0.150  missed
   port-register skew, both modes          slow     0.129        0.111        at most 0.100  missed
   figures: power_mw=102.49 period_ns=12.82 setup_slack_ns=0.21364 hold_slack_ns=0.032345
   slew/func/tt_025C_1v80 pass 145.14 ps (at most 150), u_ring.shadow[2]$_DFFE_PN0P_/CLK; 0 of 5146 pins over

Kept. On its slow extraction the root's net, now only the channel, reads
0.126 pF and 0.218 ns at the relay; the relay's two halves 0.154 pF
(0.256 ns) and 0.233 pF (0.364 ns at ``clkbuf_leaf_0_clk/A``, the worst
clock-path pin, 0.036 ns under the limit).

The slew check
--------------

``make final-timing`` (and with it ``make compact-final-timing``) reported
a negative slew slack and passed. Its corner report now fails where any
pin is over its slew limit in either mode at any corner, and lists the
pins. On the build of a07910f it failed as it must:

.. code-block:: text

   clkbuf_leaf_0_clk/A                     0.400    0.482   -0.082 (VIOLATED)
   clkbuf_1_1__f_clk/A                     0.400    0.482   -0.082 (VIOLATED)
   clkbuf_leaf_1_clk/A                     0.400    0.481   -0.081 (VIOLATED)
   clkbuf_0_clk_split/X                    0.400    0.474   -0.074 (VIOLATED)
   ERROR: func slow: a pin is over its slew limit, worst slack -0.082 ns

``make final-timing-damaged``, part of ``make final`` for all three
configurations, takes the slow ``func`` extraction, multiplies every
capacitance of ``clknet_0_clk`` by four (``flow/damage_spef.py``) and
requires the report to fail on it for its slew. A first damage, the clk
root buffer swapped to a clkbuf_1 in the database, was given up: the
smaller cell's pins do not cover the routed wire's ends, and the report
stopped on the open nets in the extraction instead.

The release build
-----------------

``make signoff LAYOUT_THREADS=12 SIGNOFF_CORES=12`` ran in a clean clone
of 5a156a8. Beside it ran local CI on the same commit (``.ci/run`` with
an empty HOME, 19 minutes, passed) and, once the ECO was being built,
``make compact-gds`` in the same checkout, which built the derivative's
layout stages ahead of its sign-off; their stamps then let ``make
signoff`` take them as they were. The derivative's routed DEF is
byte-identical to that of trial 23d, and the base's to that of a clean
build of b5affec.

The base and the ECO gave the figures of trial-22 line for line: the far
leaf rule moved no leaf of the base, whose balance line, sign-off figures
and drop are trial-22's. The base's DRC took 2061 s beside CI and the
derivative's layout.

.. code-block:: text

   balance clk: 35 cells resized (3 clock buffers downsized) in 35 rounds, 10821 trials; skew 0.449 to 0.190 ns, mean 3.069 to 3.136 ns; 17 pin wires kept
   func slow: setup 0.110 hold 0.212 slew_slack 0.012 arrival_clk 3.146 arrival_ring_clk 2.123
   damaged: 59 capacitances of clknet_0_clk times 4 in build/layout/timing/slew_damaged.spef
   the slew check failed on the damaged copy as it must
   figures: ... cell_area_um2=3.0217e+05 wire_length_um=1.5057e+06 power_mw=102.02 period_ns=12.82 setup_slack_ns=0.11062 hold_slack_ns=0.031138 ...
   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        68       28.90    5.026    0.279   1802.51    476.00       5.03        3.0    PASS  clkbuf_leaf_50_clk
   VSS        70       28.90    5.819    0.323   1138.27   1365.73       5.82        3.0    PASS  TAP_TAPCELL_ROW_498_44878
   func slow: setup 0.110 hold 0.212 slew_slack 0.012 arrival_clk 3.146 arrival_ring_clk 2.124
   the slew check failed on the damaged copy as it must
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.503 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.254 ns after the rising edge at the pin, slack 1.471 ns to the 40 ns budget from the mean arrival 2.124 ns
   the base failed the ring_out check as expected

The ECO:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2246 s
   figures: ... cell_area_um2=3.0217e+05 wire_length_um=1.5066e+06 power_mw=102.03 period_ns=12.82 setup_slack_ns=0.11062 hold_slack_ns=0.031104 ...
   SIGNOFF PASS tcm_decoder-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   VDD        68       28.90    5.026    0.279   1802.51    476.00       5.03        3.0    PASS  clkbuf_leaf_50_clk
   VSS        70       28.90    5.819    0.323   1138.27   1365.73       5.82        3.0    PASS  TAP_TAPCELL_ROW_498_44878

``runs/signoff.csv`` came out of both runs unchanged.

The derivative's project checks passed before its sign-off run:

.. code-block:: text

   func slow: setup 0.213 hold 0.194 slew_slack 0.036 arrival_clk 3.042 arrival_ring_clk 2.239
   the slew check failed on the damaged copy as it must
   PASS spare_reach: 5146 registers within 250 um of 90 spare registers, the worst u_tbu.sliced_x\[1\]\[47\]$_DFF_P_ is 202.6 um from the nearest spare register spare_c04r0_sdfrtn
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.524 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.443 ns after the rising edge at the pin, slack 1.484 ns to the 40 ns budget from the mean arrival 2.239 ns

Its sign-off run (``signoff run signoff/tcm_decoder_compact.toml -j 12
--record``) started about 100 minutes into ``make signoff`` and had not ended
when this record was written, so the derivative is not signed off at
5a156a8, and ``make compact-ir-ends`` and its trunk check in that run
had not run. Its routed DEF is byte-identical to trial 23d's, on which
the sign-off's power, clocks, electrical and slack checks passed (above)
and ``make compact-check-trunk`` and ``make compact-check`` passed:

.. code-block:: text

   trunk: 75 clock nets above the leaf level, 31106.33 um of wire, 100.000% on met4-met5 at 2 times the least width
   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside (table in build/compact/layout/final.trunk.rpt)

The clock picture in ``runs/trial-23-compact-clock.png`` is from the
derivative's ``make signoff`` build.

Not run or not checked
----------------------

- The derivative's whole sign-off at 5a156a8 (DRC, LVS, antennas,
  the static drop and the rest), ``make release`` and the hand-off views
  of release 1.8.
- The ring_clk tree is not balanced by the routed balance step; the
  moved ring leaf's registers come earlier than the rest of its tree, and
  only the clock report's figures say by how much in all.
- Carried over: the derivative's reset paths for the 2 ns pulse, DRC
  density rules, the SRAMs' insides, LVS of the netlist with supplies,
  and the trellis equations against the standard.


