trial-16: the compact derivative's clock tree power, and the release 1.3 sign-off at 995466e
==============================================================================================

Run trial-15 released the compact derivative at 8bb3316 with 102.69 mW in
the sustained workload against the target of 101.5 mW. By the sign-off's
instance powers its clock tree's cells took 8.47 mW against the base's
7.89 mW, and every other group was within 0.03 mW of the base's. The
trials of this run changed only the derivative's routed balance step
(``flow/clock_balance.tcl``) and its routed repair
(``flow/repair_routed.tcl``), and aimed at that power.

Trials 16a, 16b and 16d to 16f ran in working checkouts of d14fb3f with
their changes uncommitted, each from the routed database of trial-15's
release build: the stages up to detailed routing were unchanged, and the
flow's content stamps left them as they were. Each ran the derivative's
balance and repair steps, its final stage and its clock report, and then
the sign-off's power check alone (``signoff run
signoff/tcm_decoder_compact.toml --only power``, with an output folder of
its own). Trial 16c was built the same way, then committed as 2d43a57
and built again in a clean clone by ``make signoff``, whose sign-off of
the derivative failed its clocks check; trial 16e gave its figures again. Trial 16g is 995466e, checked first
with ``--only power,clocks`` in a working checkout and then built and
released in a clean clone, with its build folder under ``/var/cache``,
``LAYOUT_THREADS=12`` and ``SIGNOFF_CORES=10``: ``make signoff``, then
``make release`` in the same checkout, with ``make compact-handoff`` run
there beside the ECO's release run.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - leaves or tree cells taken down
     - register skew at ss
     - port-register skew, both modes
     - hold cells
     - clk mean arrival at ss
     - power
   * - 15f (8bb3316)
     - released in trial-15
     - none
     - 0.274 ns
     - 0.152 ns
     - 307
     - 3.029 ns
     - 102.69 mW
   * - 16a
     - before the balance, every clock buffer on the register tree tried
       at the smaller clock buffers, within the tree's slew limits (0.23 ns
       at a register, 0.34 ns on the trunk); every resized cell's nets
       routed again
     - 64
     - 0.231 ns
     - 0.125 ns
     - 193
     - 3.119 ns
     - 102.39 mW
   * - 16b
     - 16a with a leaf slew of 0.30 ns for the smaller sizes, and a mean
       arrival limit in both loops
     - 192
     - 0.439 ns
     - 0.247 ns
     - 248
     - 3.203 ns
     - 101.80 mW
   * - 16c (2d43a57)
     - leaves alone, clkbuf_16 to clkbuf_8 at 0.30 ns, and a resized
       cell keeps the wire of each pin whose new shapes cover the old
     - 147
     - 0.245 ns
     - 0.125 ns
     - 232
     - 3.100 ns
     - 101.89 mW; clocks check failed
   * - 16d
     - 16c with a leaf slew of 0.36 ns
     - 192
     - 0.294 ns
     - 0.187 ns
     - 71
     - 3.097 ns
     - 101.80 mW
   * - 16e
     - 16c with a power recovery on the routed wires in ``func`` at ss;
       the cells were locked, and it resized none
     - 147
     - 0.245 ns
     - 0.125 ns
     - 232
     - 3.100 ns
     - 101.89 mW
   * - 16f
     - 16e with the cells unlocked for the recovery
     - 147
     - 0.275 ns
     - 0.152 ns
     - 94
     - 3.101 ns
     - 101.85 mW
   * - 16g (995466e)
     - 16c with the tree's own leaf slew limit of 0.23 ns
     - 31
     - 0.246 ns
     - 0.129 ns
     - 308
     - 3.106 ns
     - 102.40 mW

The skews, the hold cells and the mean arrival are those of ``make
compact-clock-report`` at ss_100C_1v60, and the powers those of the
sign-off's power check.

Trial 16a. The tree builder gave 206 of the leaves a clkbuf_16, whose
internal power at tt is some 14 uW against some 7 uW for a clkbuf_8, at
the leaves' loads. A first pass of the balance step tried every clock
buffer above the registers at the smaller clock buffers, leaves first and
the earliest registers first, and kept the smallest size whose loads stayed
within the slew limits, without raising the skew or taking the mean
arrival over 3.10 ns. It took 64 cells down, and the balance then went on
as before. Power fell by 0.30 mW, 0.29 mW of it in the clock tree's cells
(8.47 to 8.18 mW).

Most leaves kept their clkbuf_16 on the slew at their registers. Each
leaf was tried as clkbuf_8 by script on the route stage's database, with
the wires that the balance step reads, at ss:

.. code-block:: text

   leaf clkbuf_16 cells over registers: 206; slew at their registers 0.108 to 0.246 ns as clkbuf_16
   within 0.23 ns as clkbuf_8: 33      within 0.30 ns: 156      within 0.32 ns: 183

Trial 16b. With 0.30 ns for a smaller leaf, the pass took 192 cells down
and the balance predicted 0.184 ns, but the clock report read 0.439 ns
and a mean arrival of 3.203 ns, over its target. The latest registers were
the ring unit's snapshot registers behind its clock gate, 0.26 ns after the
mean. No cell on their clock path changed after the balance step, but its
nets had been routed again in it. The step destroyed the wires of every
resized cell's nets and had them routed again, and the trunk nets that
came back were longer than the trunk routing had made them:

.. code-block:: text

   net                      route stage   after the balance step
   clknet_0__00644_         636.3 um      1049.8 um
   clknet_2_1__f__00644_    213.0 um       389.7 um

Trial 16c. The pass takes only leaves down, and only to a size whose input
pin covers the old one's shapes: clkbuf_8's pin A (0.085 to 0.400 by 0.715
to 1.325 um) covers clkbuf_16's (0.085 to 0.400 by 0.765 to 1.325 um). A
resized cell keeps the wire of each such pin, so the trunk nets into the
smaller leaves stay as routed:

.. code-block:: text

   balance clk: 171 cells resized (147 clock buffers downsized) in 36 rounds, 12426 trials; skew 0.955 to 0.187 ns, mean 2.947 to 3.084 ns; 167 pin wires kept

The router left no violation, and the clock tree's cells took 7.67 mW.
In the clean clone of 2d43a57 ``make signoff`` rebuilt this trial to the
same figures, and its sign-off passed every check but one, with 101.89
mW, 308,253 um2 of cells, +0.282 ns of setup, +0.031 ns of hold and no
DRC marker; the clocks check failed on the clock slew at tt:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 432 s
           fail slew/func/tt_025C_1v80: 188.81 ps (at most 150), u_tbu.g_tone[1].u_metric.x_magnitude[8]$_DFF_P_/CLK; 2200 of 5142 pins over
   SIGNOFF FAIL tcm_decoder_compact (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The tree's leaf limit of 0.23 ns at ss is what keeps that slew within 150
ps at tt (141.07 ps in trial-15's sign-off), and 0.30 ns at ss is not. The
release run that followed in that checkout was stopped.

Trials 16d, 16e and 16f ran on the tree of 16c before its sign-off had
read the clock slew at tt. A leaf limit of 0.36 ns (16d) took 45 more
leaves down for 0.09 mW, and the skew rose to 0.294 ns. A power recovery
on the routed wires in ``func`` at ss, with a setup margin of 0.20 ns,
resized nothing while the repair had the cells locked (16e); with them
unlocked for it (16f), it resized 324 cells, 186 down and 138 up, for
0.04 mW, and the skew rose by 30 ps. None of the three was kept.

Trial 16g. The pass holds a smaller leaf to the tree's own leaf limit
(995466e). It took 31 leaves down, and its sign-off's power and clocks
checks passed on the working checkout's build:

.. code-block:: text

   balance clk: 54 cells resized (31 clock buffers downsized) in 25 rounds, 8325 trials; skew 0.955 to 0.160 ns, mean 2.947 to 3.080 ns; 40 pin wires kept
   PASS  clocks       13 of 13 items passed, 116 s
   PASS  power        4 of 4 items passed, 235 s
   figures: power_mw=102.4

The release build
-----------------

Base and ECO unchanged. The commits after 8bb3316 change only the
derivative's balance step, which the base and the ECO do not run. In the
clean clone of 995466e, ``make signoff`` took 89 minutes; its base and
ECO came out as in trial-15's release build of 8bb3316, whose DEFs are
those of release 1.2:

.. code-block:: text

   cmp build/layout/route.def      <trial-15>/layout/route.def      identical
   cmp build/layout/final.def      <trial-15>/layout/final.def      identical
   cmp build/eco/layout/final.def  <trial-15>/eco/layout/final.def  identical
   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tcm_decoder-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Their sign-offs recorded the figures of trial-15 (setup +0.32353 and
+0.32283 ns, hold +0.092312 ns, 102.11 mW, 306,544 um2), so
``runs/signoff.csv`` kept its rows for both.

The derivative. The balance step and the project's own checks on the
routed derivative:

.. code-block:: text

   balance clk: 54 cells resized (31 clock buffers downsized) in 25 rounds, 8325 trials; skew 0.955 to 0.160 ns, mean 2.947 to 3.080 ns; 40 pin wires kept
   PASS scan_chains: 4 chains of 1286/1285/1285/1286 flops, none ending on one of 6 synchronizer first stages, 90 idle spare registers left out, a falling-edge register heading chain 3
   17 passed, 0 failed
   held to 0.48 utilization, the check failed on that alone
   scan shift PASS: 4 chains, 5142 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.507 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.255 ns after the rising edge at the pin, slack 1.740 ns to the 40 ns budget from the mean arrival 2.318 ns
   clk mean arrival, func                        slow     4.265        3.106        at most 3.200  met
   register skew                                 slow     0.228        0.246        at most 0.150  missed
   port-register skew, both modes                slow     0.129        0.129        at most 0.100  missed
   hold cells                                    slow     2,554        308          at most 1,000  met

   trunk: 80 clock nets above the leaf level, 29849.12 um of wire, 99.681% on met4-met5 at 2 times the least width
   FAIL trunk: 11 pieces short of the rule, listed in build/compact/layout/final.trunk.rpt

The sign-off of ``signoff/tcm_decoder_compact.toml``, which recorded the
derivative's figures in ``runs/signoff.csv``, passed every check, and
``make ir-ends`` passed on its power:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 374 s
   PASS  slack        48 of 48 items passed, 375 s
   PASS  power        4 of 4 items passed, 455 s
   PASS  clocks       13 of 13 items passed, 483 s
   PASS  lvs          10 of 10 items passed, 668 s
   PASS  drc          3 of 3 items passed, 1236 s
   figures: ... cell_area_um2=3.101e+05 wire_length_um=1.4752e+06 power_mw=102.4 period_ns=12.82 setup_slack_ns=0.26632 hold_slack_ns=0.030615 ...
   SIGNOFF PASS tcm_decoder_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        64       29.11    5.502    0.306   1840.23    470.56       5.50        3.0    PASS  u_ring.g_port\[15\].framing_errors\[4\]$_DFF_PN0_
   VSS        64       29.11    5.442    0.302   1773.07    456.67       5.44        3.0    PASS  TAP_TAPCELL_ROW_163_1_1180

Its clocks check read the registers' clock slew at tt at 147.33 ps
(``u_ring.g_port[6].framing_errors[6]``), against 141.07 ps in trial-15
and the limit of 150 ps. Its worst setup, +0.266 ns at ss, is in
``shift`` from ``scan_in[3]`` into the falling-edge ``ring_out``
register; in ``func`` it is +0.547 ns, inside the traceback unit. Its
worst hold, +0.031 ns at ff in both modes, runs from the received-point
buffer's step delay into the branch-metric unit
(``u_points.fwd_step_delay[1][6]`` to ``u_bmu.step[0][6]``). The cell
area is 310,105 um2 against the target of 310,759 um2.

``make release`` in the same checkout then passed all three, each against
the record of ``make signoff``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1375 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1305 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1152 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make compact-handoff`` wrote the derivative's hand-off views from this
build and read the abstract back against its pin list:

.. code-block:: text

   abstract: 128 signal pins on their edges and layers, 64 supply straps on met5, routing layers closed
   clk mean arrival at the registers: 2.944 ns
   ring_clk mean arrival at the registers: 2.241 ns

The pin and spare tables of the integration notes were written by
``flow/pin_table.py`` and ``flow/spare_table.py`` from this build's
hand-off pin list and routed DEF; both equal trial-15's.

The picture of the derivative (``trial-16-compact.png``) is that of ``make
compact-spare-picture`` on the routed database of this build, with the
macros and the spare clusters named.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.2 (trial-12, rebuilt here)
     - compact 1.3, trial-15
     - compact 1.3, trial-16
   * - standard cells, routed (taps and fill left out)
     - 30,618
     - 31,936
     - 31,936
   * - cell area
     - 306,544 um2
     - 310,488 um2
     - 310,105 um2
   * - hold cells
     - 468
     - 307
     - 308
   * - clock tree cells' power, sign-off instances
     - 7.89 mW
     - 8.47 mW
     - 8.19 mW
   * - clk mean arrival at ss
     - 3.222 ns
     - 3.029 ns
     - 3.106 ns
   * - register skew at ss
     - 0.282 ns
     - 0.274 ns
     - 0.246 ns
   * - port-register skew at ss, both modes
     - 0.181 ns
     - 0.152 ns
     - 0.129 ns
   * - registers' clock slew at tt, sign-off
     - not read here
     - 141.07 ps
     - 147.33 ps
   * - power, sustained workload
     - 102.11 mW
     - 102.69 mW
     - 102.40 mW
   * - worst setup at ss, sign-off
     - +0.324 ns
     - +0.251 ns (``shift``), +0.547 ns (``func``)
     - +0.266 ns (``shift``), +0.547 ns (``func``)
   * - worst hold at ff, sign-off
     - +0.092 ns
     - +0.032 ns
     - +0.031 ns
   * - static IR drop fed from the strap ends
     - 0.287% on VDD, 0.314% on VSS
     - 0.307% on VDD, 0.304% on VSS
     - 0.306% on VDD, 0.302% on VSS
   * - trunk on met4/met5 at twice the width
     - 100%
     - 99.700%, 6 pieces short
     - 99.681%, 11 pieces short

Where the derivative falls short
--------------------------------

- The power is 102.40 mW against 101.5 mW, 0.29 mW over the base's, and
  the clock tree's cells take 8.19 mW against the base's 7.89 mW. Of
  the three attempts at it in this run, smaller leaf buffers within the
  tree's slew limit took 0.29 mW off and were kept (16g). Smaller leaves
  at a slew that the sign-off's clock slew limit at tt does not allow took
  0.80 mW off (16c) and 0.89 mW with a higher limit still (16d), and a
  power recovery on the routed wires took 0.04 mW more (16f); none of
  these reached 101.5 mW. 71.9 mW of the figure is the SRAMs' estimate,
  which no layout change moves.
- The register skew is 0.246 ns against 0.15 ns, and the port-register
  skew 0.129 ns against 0.10 ns. In ``shift`` at ss the earliest
  registers are the ring reset's synchronizer and the received-point
  buffer's capture registers, up to 0.13 ns before the mean.
- The trunk rule is missed by 11 pieces, against 6 in trial-15, in four
  nets in the middle of the band (x = 1,610 to 2,169 um, y = 733 to 791
  um): four pieces on met2 and met3 in ``clknet_0_clk_split`` and
  ``clknet_2_3__f__00644_``, and seven at the least width on met4 and
  met5 in ``clknet_3_0__f__00643_`` and ``clknet_3_2__f_clk``. No round
  of trunk repair beyond the flow's own was tried in this run; the rounds
  of trial-13 had not converged (run record of trial-13).
- The registers' clock slew at tt has 2.67 ps left to the sign-off's 150
  ps limit.
- The flow's corner and clock reports still read the constraints before
  the parasitics, as noted in trial-15.

Not checked: DRC density rules, the SRAMs' insides (black boxes with a
typical-only view, so their timing, power and IR are estimates), LVS of the
netlist with supplies against the GDS, the trellis equations against the
standard's figures, and the function of the idle spare cells. Trials 16a,
16b, 16d, 16e and 16f were measured only by the flow's reports and the
sign-off's power check, and 16g in its working checkout by the power and
clocks checks; their builds were not kept. The clock slew at tt of 16a
was not read.
