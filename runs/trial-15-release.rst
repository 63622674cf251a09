trial-15: the compact derivative's clock balance, hold and slew margin, and the release 1.3 sign-off at 8bb3316
===============================================================================================================

Run trial-14 released the compact derivative with its clock tree spread
over 1.200 ns and 317,269 um2 of cells. The trials of this run changed
only the derivative's routed repair and its clock tree and global route
stages, then built and signed off all three configurations again at
8bb3316 in a clean clone with its build folder under ``/var/cache``,
``LAYOUT_THREADS=12`` and ``SIGNOFF_CORES=10``: ``make signoff``, which
built the base, the ECO and the derivative and ran their sign-offs, then
``make release`` and ``make compact-handoff`` in the same checkout.

Trials 15a to 15d ran in working checkouts of b3eb821 and its predecessors
on a machine that was then replaced, and their builds are gone: their
figures below are those that their runs printed. Trial 15c was built once
more from a clean clone of 73a07f9 on the new machine, with the same
figures to the last digit, and signed off. Trial 15e was built and
signed off in a working checkout that held the change of 23dad3a before
its comment was written; a clean clone of 23dad3a then gave the same
final DEF byte for byte. Trial 15f is the
released configuration of 8bb3316. The route DEF of 15c, 15e and 15f is
the same, since the three differ only in the routed repair.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - register skew at ss
     - port-register skew, both modes
     - hold cells
     - cell area (um2)
     - clk mean arrival at ss
   * - 14 (745436e)
     - released in trial-14
     - 1.200 ns
     - 0.761 ns
     - 910
     - 317,269
     - 2.879 ns
   * - 15a
     - a balance step ahead of the routed repair, over all registers
     - 0.405 ns
     - 0.226 ns
     - 836
     - not measured
     - 3.081 ns
   * - 15b
     - balance over two groups, hold padded only at ends that miss
     - 0.379 ns
     - 0.226 ns
     - 492
     - 313,382
     - 3.173 ns
   * - 15c (73a07f9)
     - no hold repair at the clock tree and global route stages
     - 0.275 ns
     - 0.152 ns
     - 270
     - 311,140
     - 3.039 ns
   * - 15d
     - a second balance step on the rerouted tree, rejected
     - 0.280 ns
     - 0.158 ns
     - 366
     - 311,945
     - 3.004 ns
   * - 15e (23dad3a)
     - the routed repair's slew margin at 10% rather than 40%
     - 0.274 ns
     - 0.152 ns
     - 307
     - 310,490
     - 3.029 ns
   * - 15f (8bb3316)
     - the routed repair reads its constraints after the parasitics
     - 0.274 ns
     - 0.152 ns
     - 307
     - 310,488
     - 3.029 ns

The skews are those of ``make compact-clock-report`` at ss_100C_1v60,
the hold cells those of its summary, and the cell areas from the sign-off
where it ran (15c, 15e, 15f); 15b and 15d were summed by script over the
routed database's cells without taps, fill and macros, as the sign-off
counts them (15c read 311,145 um2 that way).

Trial 15a. The routed tree of trial-14 spread its registers over 1.200
ns, with three clkbuf_4 cells at the foot of the clock channel driving
twice the load they were sized for, two clock gates sized down to
sdlclkp_1 by the tree builder, and the ring registers in ``shift`` 0.5 ns
after the mean. The new first step of the routed repair
(``flow/clock_balance.tcl``, in ``shift`` at ss, where every register is
on ``clk``) sizes the tree's own cells in place and predicted 0.384 ns
(the place-and-route tool's own repair of a standing tree had changed no
cell of this tree, as the tool notes record under "Clock tree on routed
wires");
after rerouting it read 0.374 ns in ``shift``. The hold steps after it
still padded for the old skew: 836 hold cells.

Trial 15b. The balance counts its excess over two groups, every register
and those off the clock mux, which keep their latency in ``func``; and
hold repair on the routed wires pads only the ends that miss the 0.03 ns
margin (``tools/hold_options.tcl``, the hook of cac3aae). Hold cells fell
to 492. Sign-off's slack and clocks checks alone (``signoff run --only``)
passed at +0.177 ns of setup and +0.033 ns of hold.

Trial 15c. The clock tree and global route stages of the derivative no
longer repair hold, since their cells padded for the estimated tree, in
which the ring registers came 0.4 ns early in ``shift`` rather than 0.5 ns
late. The balance then started from 0.955 ns and predicted 0.234 ns:

.. code-block:: text

   balance clk: 15 cells resized in 17 rounds, 4842 trials; skew 0.955 to 0.234 ns, mean 2.947 to 3.033 ns

Rebuilt from a clean clone of 73a07f9 on the new machine, its sign-off
passed (29 checks) with 0.547 ns of setup, 0.031 ns of hold, 311,140 um2
and 102.75 mW, and the trunk check read 99.192% with 25 pieces short.

Trial 15d. A second balance step on the rerouted tree of 15c predicted
0.206 ns but ended at 0.280 ns with 366 hold cells after the repairs, and
was not kept.

Trial 15e. After the balance, the routed repair's step in ``func`` at ss
found 183 slew and 6 load violations at its 40% margin and put 192
buffers on 189 nets, 1,070 um2, into a design whose route stage had
repaired slew at 40% on its own extraction and then recovered power. The
routed repair reads the sign-off's own extraction (the same rules and cut
resistances, one corner a session), so its margin is now 10%:

.. code-block:: text

   15c  repair_setup: Found 183 slew violations.  Inserted 192 buffers in 189 nets.
   15e  repair_setup: Found 11 slew violations.   Inserted 20 buffers in 18 nets.
   15e  after, func at slow: setup 0.353 ns, hold -0.017 ns, slew slack -0.242 ns
   15e  after, shift at slow: setup 0.222 ns, hold -0.235 ns, slew slack -0.241 ns
   15e  after, shift at fast: setup 3.121 ns, hold 0.031 ns, slew slack 0.117 ns

The path from ``scan_in[3]`` to the falling-edge ``ring_out`` register,
half a shift cycle long, kept buf_2 repeaters at slews up to 0.48 ns and
lost 0.48 ns of its slack in ``shift`` (0.222 ns in the flow, 0.252 ns at
sign-off). The hold steps added 297 cells, 37 more than in 15c, and the
cell area fell by 650 um2 to 310,490 um2, within the target of 310,759
um2. The slew slack at slow in these lines is the input of one clock
buffer at the root split (0.641 ns against the constraints' 0.40 ns clock
limit in the flow's timing), which the sign-off's electrical check passes.

The sign-off of 15e passed (29 checks), with 310,490 um2, 102.69 mW,
+0.252 ns of setup and +0.0186 ns of hold; its trunk check read 99.700%
with 6 pieces short:

.. code-block:: text

   figures: ... cell_area_um2=3.1049e+05 wire_length_um=1.4754e+06 power_mw=102.69 period_ns=12.82 setup_slack_ns=0.2517 hold_slack_ns=0.0186 ...
   SIGNOFF PASS tcm_decoder_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Trial 15f. The sign-off's worst hold of 15e lay on the input path from
``out_ready`` into ``out_valid`` at ff, at 0.0186 ns where the routed
repair had repaired to 0.031 ns. The constraints place the port budgets
at the register nearest the mean arrival when they are read. The routed
repair read them before the parasitics; timed again with the parasitics
read first, as the hand-off's session reads them, the routed database of
15e gave the sign-off's figure:

.. code-block:: text

   constraints before parasitics, func at ff: worst hold 0.031 ns
   constraints after parasitics,  func at ff: worst hold 0.0185 ns

The routed repair now reads its constraints after the parasitics. The
balance and the repairs then gave the same counts as 15e (307 hold
cells, 31,936 cells), and the routed database of 15f read 0.031 ns of
hold at ff in both orders, in both modes.

The release build
-----------------

Base and ECO unchanged. The commits after 7545da2 change the derivative's
flow and add settings that the base's arrangement does not read. The base
and the ECO of 65a1450 (release 1.2) were built again in a clone of their
own for the comparison:

.. code-block:: text

   cmp build/layout/route.def      <release 1.2>/layout/route.def      identical
   cmp build/layout/final.def      <release 1.2>/layout/final.def      identical
   cmp build/eco/layout/final.def  <release 1.2>/eco/layout/final.def  identical

Both sign-offs passed with the figures of trial-12 and trial-14 (setup
+0.32353 and +0.32283 ns, hold +0.092312 ns, 102.11 mW, 306,544 um2 of
cells), so ``runs/signoff.csv`` kept its rows for both:

.. code-block:: text

   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        68       28.95    5.162    0.287   1932.92    470.56       5.16        3.0    PASS  scan_en_buffer_0_92
   VSS        70       28.95    5.655    0.314   1084.22    456.96       5.65        3.0    PASS  rebuffer345
   PASS  frozen       5 of 5 items passed, 288 s
   SIGNOFF PASS tcm_decoder-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.710 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 61.239 ns after the rising edge at the pin, slack 0.399 ns to the 40 ns budget from the mean arrival 1.999 ns
   the base failed the ring_out check as expected

``make release`` in the same checkout then passed both, each against
that record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1204 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder-eco: 31 passed; not applicable: rebuilt, levels, faults

The derivative. The project's own checks on the routed derivative:

.. code-block:: text

   PASS scan_chains: 4 chains of 1286/1285/1285/1286 flops, none ending on one of 6 synchronizer first stages, 90 idle spare registers left out, a falling-edge register heading chain 3
   17 passed, 0 failed
   held to 0.48 utilization, the check failed on that alone
   scan shift PASS: 4 chains, 5142 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.512 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.276 ns after the rising edge at the pin, slack 1.660 ns to the 40 ns budget from the mean arrival 2.298 ns
   clk mean arrival, func                        slow     4.265        3.029        at most 3.200  met
   register skew                                 slow     0.228        0.274        at most 0.150  missed
   port-register skew, both modes                slow     0.129        0.152        at most 0.100  missed
   hold cells                                    slow     2,554        307          at most 1,000  met

   trunk: 79 clock nets above the leaf level, 29624.60 um of wire, 99.700% on met4-met5 at 2 times the least width
   FAIL trunk: 6 pieces short of the rule, listed in build/compact/layout/final.trunk.rpt

The sign-off of ``signoff/tcm_decoder_compact.toml``, which recorded the
derivative's figures in ``runs/signoff.csv``, passed every check, and
``make ir-ends`` passed on its power:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 216 s
   PASS  slack        48 of 48 items passed, 217 s
   PASS  clocks       13 of 13 items passed, 317 s
   PASS  lvs          10 of 10 items passed, 560 s
   PASS  drc          3 of 3 items passed, 954 s
   figures: ... cell_area_um2=3.1049e+05 wire_length_um=1.4754e+06 power_mw=102.69 period_ns=12.82 setup_slack_ns=0.2514 hold_slack_ns=0.031544 ...
   SIGNOFF PASS tcm_decoder_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        64       29.27    5.530    0.307   1838.39    470.56       5.53        3.0    PASS  _34303_
   VSS        64       29.27    5.470    0.304   1773.07    456.67       5.47        3.0    PASS  TAP_TAPCELL_ROW_163_1_1180

Its worst setup, +0.251 ns at ss, is in ``shift`` from ``scan_in[3]``
into the falling-edge ``ring_out`` register; in ``func`` it is +0.547 ns,
inside the traceback unit. Its worst hold, +0.032 ns at ff in both
modes, runs from the ring unit's error counters into its snapshot
registers. ``make signoff`` took 69 minutes for the three configurations
and then ended, as it must, with the derivative's trunk check, after its
damaged copy had failed as required. The hand-off's read-back:

.. code-block:: text

   abstract: 128 signal pins on their edges and layers, 64 supply straps on met5, routing layers closed
   clk mean arrival at the registers: 2.867 ns          (tcm_decoder_ss_100C_1v60_clocks.rpt)

The release run of the derivative (``signoff run
signoff/tcm_decoder_compact.toml --release``, the third line of ``make
release``) then passed in the same checkout against that record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1086 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The picture of the derivative (``trial-15-compact.png``) is that of ``make
compact-spare-picture`` on the routed database of this build, with the
macros and the spare clusters named. The pin and spare tables of the
integration notes were written by ``flow/pin_table.py`` and
``flow/spare_table.py`` from this build's hand-off pin list and routed
DEF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.2 (trial-12, rebuilt here)
     - compact, trial-14
     - compact 1.3, trial-15
   * - die
     - 3641.82 x 1822.40 um, 6,636,853 um2
     - 3417.80 x 1710.88 um, 5,847,328 um2
     - same
   * - utilization at the floorplan
     - 47.89%
     - 54.53%
     - 54.53%
   * - standard cells, routed (taps and fill left out)
     - 30,618
     - 32,739
     - 31,936
   * - cell area
     - 306,544 um2
     - 317,269 um2
     - 310,490 um2
   * - hold cells
     - 468
     - 910
     - 307
   * - clock buffers (clkbuf_16 among them)
     - 330 (179)
     - not counted here
     - 346 (260)
   * - clk mean arrival at ss
     - 3.222 ns
     - 2.879 ns
     - 3.029 ns
   * - register skew at ss
     - 0.282 ns
     - 1.200 ns
     - 0.274 ns
   * - port-register skew at ss, both modes
     - 0.181 ns
     - 0.761 ns
     - 0.152 ns
   * - power, sustained workload
     - 102.11 mW
     - 102.8 mW
     - 102.69 mW
   * - worst setup at ss, sign-off
     - +0.324 ns
     - +0.032 ns
     - +0.251 ns (``shift``), +0.547 ns (``func``)
   * - worst hold at ff, sign-off
     - +0.092 ns
     - +0.121 ns
     - +0.032 ns
   * - static IR drop fed from the strap ends
     - 0.287% on VDD, 0.314% on VSS
     - 0.310% on VDD, 0.303% on VSS
     - 0.307% on VDD, 0.304% on VSS
   * - trunk on met4/met5 at twice the width
     - 100%
     - 99.407%, 28 pieces short
     - 99.700%, 6 pieces short
   * - worst register to a spare register
     - 217.1 um
     - 198.3 um
     - 198.3 um

Where the derivative falls short
--------------------------------

- The register skew is 0.274 ns against 0.15 ns, and the port-register
  skew 0.152 ns against 0.10 ns. In ``shift`` at ss the latest registers
  are the state metrics and the compare unit's decisions, 0.152 ns after
  the mean, with the branch-metric unit's up to 0.136 ns; the earliest
  are the ring unit's error counters (``u_ring.g_port[*]``), 0.121 ns
  before it, with the traceback's up to 0.115 ns. The balance step
  predicted 0.234 ns and stopped after 17 rounds with no size change left
  that lowered the excess within its slew limits; the reroute and the
  repairs after it added 40 ps. It sizes only the cells that the tree
  builder placed: moving or adding tree cells was not tried.
- The power is 102.69 mW against 101.5 mW, 0.58 mW over the base's. By
  the sign-off's instance powers, the clock tree's cells take 8.47 mW
  against the base's 7.89 mW, and every other group is within 0.03 mW of
  the base's (hold cells 0.07 mW less). No attempt aimed at the clock
  tree's power.
- The trunk rule is missed by 6 pieces, against 28 in trial-14. They lie
  in the middle of the band (x = 1,620 to 2,235 um, y = 724 to 809 um):
  three on met3 in the ring unit's gated snapshot tree and three at the
  least width on met4 and met5 in two nets of the core clock. No round of
  trunk repair beyond the flow's own was tried in this run; the rounds of
  trial-13 had not converged (run record of trial-13).
- The setup at sign-off has 0.251 ns to spare in ``shift``, on the half
  shift cycle from ``scan_in[3]`` into the falling-edge ``ring_out``
  register, and the hold at ff 0.032 ns, on a path inside the ring unit.
- The flow's corner and clock reports (``flow/corner_report.tcl``,
  ``flow/clock_report.tcl``) still read the constraints before the
  parasitics, so their port budgets may refer to another register than
  the sign-off's. On 15f their worst hold equals the sign-off's (0.031
  ns); on 15e they read 0.031 ns where the sign-off read 0.019 ns. They
  were not changed in this release, since the base's reports would change
  with them.
- The slew slack at slow that the flow reports (-0.241 ns) is the input of
  one clock buffer at the root split, 0.641 ns against the constraints'
  0.40 ns clock limit in the flow's timing, which the sign-off's
  electrical check passes.

Not checked: DRC density rules, the SRAMs' insides (black boxes with a
typical-only view, so their timing, power and IR are estimates), LVS of the
netlist with supplies against the GDS, the trellis equations against the
standard's figures, and the function of the idle spare cells. Trials 15a,
15b and 15d were not signed off in full, and their builds are gone.
