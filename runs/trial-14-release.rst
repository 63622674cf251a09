trial-14: the release 1.3 sign-off of the base, the ECO and the compact derivative
==================================================================================

These runs built and signed off the three configurations of release 1.3,
each in a clean clone with its build folder under ``/var/cache``, with
``LAYOUT_THREADS=12``:

- ``make signoff`` at 7545da2 (``SIGNOFF_CORES=10``), which then built the
  base and the ECO of release 1.2 and ran their sign-offs, and ``make
  release`` in the same checkout for both;
- ``make compact-signoff`` with ``SIGNOFF_CORES=12`` at 745436e, and the
  derivative's release run in the same checkout. Two earlier builds, 14a
  at 614fe8f (configuration of bc9703a) and 14b at b40ed44, each failed a
  sign-off check and are described below.

``make signoff`` at 7545da2 took 1 hour 39 minutes, and ``make
compact-signoff`` of 14c 58 minutes, with the layout up to detailed
routing taken over from 14b. The picture of the derivative
(``trial-14-compact.png``) is that of ``make compact-spare-picture`` on
the routed database of 14c, with the macros and the spare clusters named.

The commits after 7545da2 change only the derivative's flow. Their effect
on the base and the ECO was checked by building both again in the working
checkout: at 4c1ae89 the base to its final DEF, at 2672e2e its grid, and
at 307daee and b40ed44 the base and the ECO to their final DEFs. The two
commits after b40ed44 change only the derivative's repair steps.

Base and ECO unchanged
----------------------

.. code-block:: text

   cmp build/layout/route.def  <release 1.2>/layout/route.def        identical
   cmp build/layout/final.def  <release 1.2>/layout/final.def        identical
   cmp build/eco/layout/final.def <release 1.2>/eco/layout/final.def identical

The reference is the build of run trial-12 at 65a1450. Both sign-offs
passed as in trial-12, with the same figures:

.. code-block:: text

   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tcm_decoder-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Their figures equal trial-12's (setup +0.32353 and +0.32283 ns, hold
+0.092312 ns, 102.11 mW, 306,544 um2 of cells), so ``runs/signoff.csv``
kept its rows for both. ``make release`` in the same checkout then passed
both, each against that record:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder-eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's project checks passed as in trial-12: the frozen check 5 of 5,
``make ring-out-timing`` (earliest change 46.710 ns at ff, 0.399 ns of slack
at ss) and ``make ir-ends`` (0.287% on VDD, 0.314% on VSS).

The derivative
--------------

Trial 14a. The derivative's layout took about 25 minutes to the finished
database. After detailed routing it was repaired three times, one mode and
corner a session: setup and slew in func at ss, then hold in shift and in
func at ff. Every check of its sign-off passed but one, before the run was
stopped during DRC (LVS had passed):

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 843 s
           fail slew/func/tt_025C_1v80: 151.18 ps (at most 150), ring_out_falling$_DFF_NP0_/CLK_N; 2 of 5142 pins over
   PASS  lvs          10 of 10 items passed, 1305 s

Placement had put the synthesized ``ring_out`` register by its port at the
foot of the clock channel (y = 13.6 um), the only load of a leaf of the
ring clock whose buffer stood in the band 718 um above it.

Trial 14b. The setup step of the routed repair moved every register that is
the only load of its leaf and more than 200 um from the leaf's buffer next
to that buffer, five of them. The clocks check then passed, but the
electrical check failed, and the flow's timing read the shift setup from
``scan_in[3]`` into the moved ``ring_out`` register at -0.29 ns:

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 779 s
   FAIL  electrical   17 of 19 items passed, 668 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst u_points.low_capture[1][2]$_DFFE_PP_/SCE 1.017 ns (at most 0.75)

The moved capture register's ``scan_en`` net had grown long, and the func
step can't see its slew, because func holds ``scan_en`` at 0.

Trial 14c, the released build. The register moves halfway toward its
buffer, and a step for setup and slew in shift at ss follows the func step:

.. code-block:: text

   far clock sink: ring_out_falling$_DFF_NP0_ moves 362 um toward clkbuf_leaf_33_u_ring_reset_clk
   far clock sink: u_input.wr_points\[2\]$_DFF_P_ moves 151 um toward clkbuf_leaf_19_clk
   far clock sink: u_points.low_capture\[1\]\[2\]$_DFFE_PP_ moves 131 um toward clkbuf_leaf_78_clk
   far clock sink: u_ring_reset.stage1$_DFF_PN0_ moves 358 um toward clkbuf_leaf_36_u_ring_reset_clk
   far clock sink: u_ring_reset.stage2$_DFF_PN0_ moves 362 um toward clkbuf_leaf_35_u_ring_reset_clk
   before, func at slow: setup -0.129 ns, hold -0.037 ns, slew slack -0.239 ns
   after, func at slow: setup 0.300 ns, hold -0.048 ns, slew slack -0.249 ns
   before, shift at slow: setup 0.470 ns, hold -0.048 ns, slew slack -0.249 ns
   after, shift at slow: setup 0.358 ns, hold -0.055 ns, slew slack -0.258 ns
   before, shift at fast: setup 3.579 ns, hold -0.148 ns, slew slack 0.111 ns
   after, shift at fast: setup 3.575 ns, hold 0.121 ns, slew slack 0.111 ns
   before, func at fast: setup 3.015 ns, hold 0.121 ns, slew slack 0.111 ns
   after, func at fast: setup 3.015 ns, hold 0.121 ns, slew slack 0.111 ns

The hold figures at slow are those of each mode at ss, which the sign-off
reads on its own extraction. The slew slack at slow is the input of one
clock buffer at the root split (0.658 ns against the constraints' 0.40 ns
clock limit in the flow's timing), which the sign-off's electrical check
passed in trial 14a at 0.64 ns.

The project's own checks on the routed derivative:

.. code-block:: text

   PASS scan_chains: 4 chains of 1286/1285/1285/1286 flops, none ending on one of 6 synchronizer first stages, 90 idle spare registers left out, a falling-edge register heading chain 3
   17 passed, 0 failed
   held to 0.48 utilization, the check failed on that alone
   scan shift PASS: 4 chains, 5142 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.631 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.615 ns after the rising edge at the pin, slack 1.790 ns to the 40 ns budget from the mean arrival 2.719 ns
   clk mean arrival, func                  slow     4.265        2.879        at most 3.200  met
   register skew                           slow     0.228        1.200        at most 0.150  missed
   port-register skew, both modes          slow     0.129        0.761        at most 0.100  missed
   hold cells                              slow     2,554        910          at most 1,000  met
   trunk: 79 clock nets above the leaf level, 29227.02 um of wire, 99.407% on met4-met5 at 2 times the least width
   FAIL trunk: 28 pieces short of the rule, listed in build/compact/layout/final.trunk.rpt
   abstract: 128 signal pins on their edges and layers, 64 supply straps on met5, routing layers closed

The first hand-off of 14a failed its read-back on two supply straps that
the grid builder had added for rails cut short by macros and that reached
neither side of the core (``VDD`` at y = 27.3 um, ``VSS`` at 1686.5 um).
Such straps stay in the grid and are no pins since 2672e2e, and the
read-back passed.

The sign-off of ``signoff/tcm_decoder_compact.toml``, which records the
derivative's figures in ``runs/signoff.csv``, passed every check, and
``make ir-ends`` passed on its power:

.. code-block:: text

   PASS  clocks       13 of 13 items passed
   PASS  electrical   19 of 19 items passed, 437 s
   PASS  slack        48 of 48 items passed, 438 s
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2276 s
   figures: ... die_area_um2=5.8474e+06 core_area_um2=5.7047e+06 cell_area_um2=3.1727e+05 wire_length_um=1.4801e+06 power_mw=102.8 period_ns=12.82 setup_slack_ns=0.03229 hold_slack_ns=0.12072 ...
   SIGNOFF PASS tcm_decoder_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        64       29.33    5.578    0.310   1838.39    470.56       5.58        3.0    PASS  _34303_
   VSS        64       29.33    5.448    0.303   1806.65    456.96       5.45        3.0    PASS  rebuffer701

Its worst setup slack at sign-off, +0.032 ns at ss in ``func``, lies on
the input path from ``out_ready`` to the enable of the output registers
(``u_output.out_data[17]``), which has the 5.8 ns input budget and a
capture clock behind the output unit's clock gate. The flow's one-corner
timing read +0.305 ns at ss for the design as a whole; the base has
+0.324 ns at sign-off.
``make compact-signoff`` ended with the trunk check, which failed as
listed, after its damaged copy had failed as it must.

The release run of the derivative (``signoff run
signoff/tcm_decoder_compact.toml --release``, the third line of ``make
release``) then passed in the same checkout against that record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1847 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.2 (trial-12, rebuilt here)
     - compact 1.3
   * - die
     - 3641.82 x 1822.40 um, 6,636,853 um2
     - 3417.80 x 1710.88 um, 5,847,328 um2
   * - utilization at the floorplan
     - 47.89%
     - 54.53%
   * - standard cells, routed (taps and fill left out)
     - 30,618
     - 32,739
   * - cell area
     - 306,544 um2
     - 317,269 um2
   * - hold cells
     - 468
     - 910
   * - clk mean arrival at ss
     - 3.222 ns
     - 2.879 ns
   * - register skew at ss
     - 0.282 ns
     - 1.200 ns
   * - port-register skew at ss, both modes
     - 0.181 ns
     - 0.761 ns
   * - power, sustained workload
     - 102.11 mW
     - 102.8 mW
   * - worst setup at ss, sign-off
     - +0.324 ns
     - +0.032 ns
   * - worst hold at ff, sign-off
     - +0.092 ns
     - +0.121 ns
   * - static IR drop fed from the strap ends
     - 0.287% on VDD, 0.314% on VSS
     - 0.310% on VDD, 0.303% on VSS
   * - trunk on met4/met5 at twice the width
     - 100%
     - 99.407%, 28 pieces short
   * - worst register to a spare register
     - 217.1 um
     - 198.3 um

Where the derivative falls short
--------------------------------

- The clock tree of the derivative is shallower than the base's (mean
  arrival 2.879 ns against 3.222 ns) but uneven: the core clock's branch to
  the ring unit's error counters (``u_ring.g_port[*].trellis_errors``)
  comes 0.87 ns after the mean. It sits at the foot of the clock channel,
  where the clock roots, the ring clock's leaves, the gated branches and
  the SRAM tree's hub crowd, and where the root split's loads see 0.66 ns
  of slew in the flow's timing at ss. The register skew, the port-register
  skew and the hold cells follow from it. It was not worked on in this
  release.
- The cell area is 10,725 um2 over the base's: 4,250 um2 in hold cells,
  1,780 um2 in repair buffers, 3,267 um2 in larger logic cells for the
  longer paths to the column, 1,096 um2 of clock buffers, 265 um2 of
  spares in two more clusters and 67 um2 of registers, the ring output's
  among them.
- The trunk rule is missed by 28 pieces at that foot of the channel (run
  record of trial-13).
- Grid clusters c10r0 and c10r2 of the spare grid found their nearest free
  sites in the 15 um strip of rows east of the turned macros, since the
  band ends at the column there. Both count toward the reach of the
  registers in the opening.

Not checked: DRC density rules, the SRAMs' insides (black boxes with a
typical-only view, so their timing, power and IR are estimates), LVS of the
netlist with supplies against the GDS, and the trellis equations against
the standard's figures.
