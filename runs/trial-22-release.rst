trial-22: the derivative's clock tree power, and make signoff, make release and the hand-off of release 1.7
============================================================================================================

Release 1.6 (commit 08a5e62, run trial-21) met release 1.4's clock
figures in all three configurations, but the derivative drew 102.50 mW in
the sustained workload, over release 1.4's 102.44 mW, and ``make
release`` had not been run on it. This run tries the buffers above the
leaves in the routed balance step's power pass (trials 22a to 22d), and
then builds release 1.7 from commit 932e40b in a clean clone, signs all
three configurations off, runs the release bars on them and writes the
hand-off views.

All of it ran on a new machine of the same kind, with every build folder
under ``/var/cache`` and built from empty.

Trials
------

Each trial ran in a scratch clone whose build went from the RTL to
``make compact-clock-report`` or ``make clock-report`` with
``LAYOUT_THREADS=4``; the derivative's power and clocks are from
``signoff run signoff/tcm_decoder_compact.toml --only
power,clocks,electrical,slack`` on the same build. A first build of
08a5e62 gave the derivative's figures of trial-21 line for line (32 cells
resized, 20 clock buffers downsized; clk mean arrival 2.812 ns, register
skew 0.187 ns, port-register skew 0.112 ns; 102.5005 mW, clock tree
7.8835 mW by the sign-off's ``clock_power_mw``).

In that build the routed derivative has 49 clkbuf_16 and 8 clkbuf_8
above the leaves, and 142 clkbuf_16 and 146 clkbuf_8 leaves, counted by
a script on ``final.odb``. In the sign-off's instance powers the 206
clkbuf_16 of the whole design take 5.035 mW (1.856 mW internal, 3.179 mW
switching) and the 156 clkbuf_8 2.815 mW (0.901 and 1.915 mW).

22a: after the leaves, the power pass tried every buffer above them at
the smaller clock buffers whose input pin covers its own, held to the
trunk slew limit (0.34 ns at ss) at its loads and to no register clock
slew over the larger of the leaf limit (0.22 ns) and the worst register
slew at the start:

.. code-block:: text

   balance clk: 38 clock buffers downsized, skew 0.203 ns, excess 4.351, mean 2.786 ns
   balance clk: 48 cells resized (38 clock buffers downsized) in 14 rounds, 4976 trials; skew 0.359 to 0.149 ns, mean 2.738 to 2.809 ns; 46 pin wires kept
   clk mean arrival, func                  slow     4.265        2.908        at most 3.200  met
   register skew                           slow     0.228        0.221        at most 0.150  missed
   port-register skew, both modes          slow     0.129        0.115        at most 0.100  missed
   figures: power_mw=102.43 period_ns=12.82 setup_slack_ns=0.19223 hold_slack_ns=0.031966
   fail slew/func/tt_025C_1v80: 150.15 ps (at most 150), u_ring.shadow[347]$_DFFE_PN0P_/CLK; 20 of 5146 pins over

Power fell to 102.4347 mW, but the ring leaf that sets the registers'
clock slew at tt went from 149.7 to 150.15 ps. At ss, on the final
extraction of the first build, that leaf's registers read 0.2337 ns and
the worst registers 0.2381 ns (``u_cmp`` leaves), so the start's worst
let the ring leaf's input slew rise under it.

22b: as 22a, but no register's clock slew may go over both 0.22 ns and
its own slew at the start, so that a register over the leaf limit gets
no slower edge:

.. code-block:: text

   balance clk: 36 clock buffers downsized, skew 0.203 ns, excess 4.112, mean 2.781 ns
   balance clk: 44 cells resized (36 clock buffers downsized) in 10 rounds, 3539 trials; skew 0.359 to 0.161 ns, mean 2.738 to 2.796 ns; 41 pin wires kept
   clk mean arrival, func                  slow     4.265        2.837        at most 3.200  met
   register skew                           slow     0.228        0.246        at most 0.150  missed
   port-register skew, both modes          slow     0.129        0.129        at most 0.100  missed
   figures: power_mw=102.44 period_ns=12.82 setup_slack_ns=0.21091 hold_slack_ns=0.033403
   slew/func/tt_025C_1v80 pass 149.5 ps (at most 150), u_ring.shadow[347]$_DFFE_PN0P_/CLK; 0 of 5146 pins over

It took the same 20 leaves as before and 16 buffers above them from
clkbuf_16 to clkbuf_8: ``clkbuf_4_3__f_clk``, six of
``clkbuf_3_*__f__00643_``, three of ``clkbuf_3_*__f__00642_``,
``clkbuf_3_2_0_clk``, ``clkbuf_3_3_0_clk``, ``clkbuf_3_5_0_clk``,
``clkbuf_2_0_0_clk``, ``clkbuf_2_1_0_clk`` and ``clkbuf_1_0_0_clk``.
The last three, above the earliest registers, took the step's skew from
0.359 to 0.203 ns before the balance rounds. Power is 102.4381 mW, the
clock tree 7.8273 mW, and the clocks check passed. A cell whose output
pin changes has its output wire routed again, and the routed tree read
0.246 ns of register skew against the 0.161 ns that the step predicted
(0.187 against 0.160 ns without the pass). ``make compact-check-trunk``
passed on the build (74 nets, 100.000%).

22c and 22d: the same two passes on the base.

.. code-block:: text

   22c  balance clk: 59 cells resized (47 clock buffers downsized) in 22 rounds, 8017 trials; skew 0.449 to 0.159 ns, mean 3.069 to 3.144 ns; 48 pin wires kept
   22c  clk mean 3.128 ns, register skew 0.204 ns, port-register skew 0.126 ns
   22d  balance clk: 56 cells resized (46 clock buffers downsized) in 19 rounds, 6856 trials; skew 0.449 to 0.159 ns, mean 3.069 to 3.131 ns; 40 pin wires kept
   22d  clk mean 3.144 ns, register skew 0.288 ns, port-register skew 0.170 ns

With 22b's rule the base's register skew is over release 1.4's 0.282 ns,
and 22a's rule is the one that broke the derivative's clock slew. Their
power was not read. The base keeps the leaves-only pass: commit 932e40b
gives each outline a setting, ``clock_trunk_downsize``, which is 1 in the
derivative alone, with 22b's rule. The scratch builds were run again with
932e40b's two files: the derivative gave 22b's balance line and the base
trial-21's (35 cells resized, 3 clock buffers downsized, skew 0.449 to
0.190 ns).

A second balance step after the rerouting was not tried again: the plan
gives the result of runs trial-15c and 15d, where it predicted less skew
and ended with more.

The release build
-----------------

``make signoff LAYOUT_THREADS=12 SIGNOFF_CORES=12`` ran in a clean clone
of 932e40b, then ``make release SIGNOFF_CORES=12`` in the same checkout.
Beside them ran, at low priority, ``make eco-handoff`` and ``make
compact-handoff`` in the same checkout, after the ECO's and the
derivative's sign-off runs, and a slew report on the derivative's
routed database. ``make signoff`` took 82 minutes, of which the three
sign-off runs ended with their DRC at 1337, 1298 and 1067 s.

The base and the ECO gave the figures of trial-21 line for line, and the
sign-off recorded the same figures for both in ``runs/signoff.csv``. The
base's clock picture is byte-identical to that of trial-21:

.. code-block:: text

   balance clk: 35 cells resized (3 clock buffers downsized) in 35 rounds, 10821 trials; skew 0.449 to 0.190 ns, mean 3.069 to 3.136 ns; 17 pin wires kept
   PASS  drc          3 of 3 items passed, 1337 s
   figures: ... cell_area_um2=3.0217e+05 wire_length_um=1.5057e+06 power_mw=102.02 period_ns=12.82 setup_slack_ns=0.11062 hold_slack_ns=0.031138 ...
   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        68       28.90    5.026    0.279   1802.51    476.00       5.03        3.0    PASS  clkbuf_leaf_50_clk
   VSS        70       28.90    5.819    0.323   1138.27   1365.73       5.82        3.0    PASS  TAP_TAPCELL_ROW_498_44878
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.503 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.254 ns after the rising edge at the pin, slack 1.471 ns to the 40 ns budget from the mean arrival 2.124 ns
   the base failed the ring_out check as expected
   figures: ... cell_area_um2=3.0217e+05 wire_length_um=1.5066e+06 power_mw=102.03 period_ns=12.82 setup_slack_ns=0.11062 hold_slack_ns=0.031104 ...
   SIGNOFF PASS tcm_decoder-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's sign-off again reads 0.2917 ns of register skew and 0.2040 ns
of port-register skew, which count the falling-edge ``ring_out``
register (run record of trial-21). The derivative:

.. code-block:: text

   balance clk: 44 cells resized (36 clock buffers downsized) in 10 rounds, 3539 trials; skew 0.359 to 0.161 ns, mean 2.738 to 2.796 ns; 41 pin wires kept
   PASS scan_chains: 4 chains of 1287/1286/1286/1287 flops, none ending on one of 7 synchronizer first stages, 90 idle spare registers left out, a falling-edge register heading chain 3
   PASS spare_reach: 5146 registers within 250 um of 90 spare registers, the worst u_tbu.sliced_x\[1\]\[47\]$_DFF_P_ is 202.6 um from the nearest spare register spare_c04r0_sdfrtn
   scan shift PASS: 4 chains, 5146 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.507 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.402 ns after the rising edge at the pin, slack 1.494 ns to the 40 ns budget from the mean arrival 2.178 ns
   PASS  clocks       13 of 13 items passed, 360 s
   PASS  power        4 of 4 items passed, 383 s
   PASS  drc          3 of 3 items passed, 1067 s
   figures: ... cell_area_um2=3.0593e+05 wire_length_um=1.4602e+06 power_mw=102.44 period_ns=12.82 setup_slack_ns=0.21091 hold_slack_ns=0.033403 ...
   SIGNOFF PASS tcm_decoder_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        64       29.13    5.217    0.290   1848.05    470.56       5.22        3.0    PASS  u_ring.g_port\[0\].framing_errors\[7\]$_DFF_PN0_
   VSS        64       29.13    5.586    0.310   1049.26    456.96       5.59        3.0    PASS  rebuffer308
   trunk: 74 clock nets above the leaf level, 31685.72 um of wire, 100.000% on met4-met5 at 2 times the least width
   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside (table in build/compact/layout/final.trunk.rpt)

Its flow reports equal trial 22b's. Its clock report:

.. code-block:: text

   clk mean arrival, func                  slow     4.265        2.837        at most 3.200  met
   clk mean arrival, shift                 slow     4.268        2.830        -              reported
   register skew                           slow     0.228        0.246        at most 0.150  missed
   port-register skew, func                slow     0.111        0.060        -              reported
   port-register skew, both modes          slow     0.129        0.129        at most 0.100  missed
   hold cells                              slow     2,554        33           at most 1,000  met
   clock buffers and inverters, clkbuf_8   slow     207          166          -              reported
   clock buffers and inverters, clkbuf_16  slow     211          195          -              reported

Its worst setup at ss at the sign-off is +0.211 ns in ``func`` and
+2.553 ns in ``shift``, its worst hold at ff +0.033 ns in ``shift``. Its
power is 102.4381 mW (clock tree 7.8273 mW), 305,926 um2 of cells and
31,214 standard cells routed. The registers' clock slew at tt is 149.5
ps at ``u_ring.shadow[347]``. Every damaged copy of the project's checks
failed, as it must: the trunks and clock summaries of all three, the
derivative's damaged floorplan and its check held to the base's
utilization, the base's grid cut under an SRAM, and ``ring_out`` timed on
the base.

The 'tool:' row on clock-path slew was tried again. The flow's timer
reads the same four pins over 0.40 ns at ss on ``clknet_0_clk_split``:

.. code-block:: text

   clkbuf_leaf_0_clk/A                     0.40    0.48   -0.08 (VIOLATED)
   clkbuf_1_1__f_clk/A                     0.40    0.48   -0.08 (VIOLATED)
   clkbuf_leaf_1_clk/A                     0.40    0.48   -0.08 (VIOLATED)
   clkbuf_0_clk_split/X                    0.40    0.47   -0.07 (VIOLATED)

with ``slew_slack -0.082`` in ``make compact-final-timing``. The
sign-off's effective constraints carry ``set_max_transition -clock_path
0.400000`` on both clocks, and its electrical check passed with ``0 pins
over; worst u_points.u_high_1.u_macro/addr0[0] 0.4545 ns (at most
0.75)``. The row stays.

Release run
-----------

``make release SIGNOFF_CORES=12`` in the same checkout took 77 minutes
and passed all three configurations against the figures that ``make
signoff`` had recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1607 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1627 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1391 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs printed the same figures lines as the sign-off runs of
``make signoff``. Local CI (``.ci/run`` with an empty HOME in a clean
clone of 932e40b) passed in 13 minutes beside the base's release run.

Hand-off
--------

``make eco-handoff`` wrote the views of the base outline from the ECO's
database and read its abstract back. The pin and spare tables that
``flow/pin_table.py`` and ``flow/spare_table.py`` write from the pin list
and the routed DEF are those of the integration notes, line for line. At
ss the mean arrival of ``clk`` in the hand-off's own session is 3.027 ns,
and the Liberty model's clock tree paths at zero input slew are 0.808 and
3.054 ns, as in trial-21.

.. code-block:: text

   abstract: 128 signal pins on their edges and layers, 69 supply straps on met5, routing layers closed

``make compact-handoff`` wrote the derivative's views and read its
abstract back. Its pin and spare tables came out as those of release
1.6. In the hand-off's own session at ss its clk mean arrival is
2.671 ns, and the Liberty model's clock tree paths at zero input slew are
0.997 and 2.704 ns:

.. code-block:: text

   abstract: 128 signal pins on their edges and layers, 64 supply straps on met5, routing layers closed

Before and after
----------------

The derivative in release 1.4 (run trial-17), release 1.6 (run trial-21)
and release 1.7 (this run). The base and the ECO of release 1.7 are those
of release 1.6 (run record of trial-21). All figures are the sign-off's
or, for the clock figures, ``make compact-clock-report``'s at
ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - figure
     - compact 1.4
     - compact 1.6
     - compact 1.7
   * - clk mean arrival
     - 3.072 ns
     - 2.812 ns
     - 2.837 ns
   * - register skew
     - 0.256 ns
     - 0.187 ns
     - 0.246 ns
   * - port-register skew, both modes
     - 0.158 ns
     - 0.112 ns
     - 0.129 ns
   * - power, sustained workload
     - 102.44 mW
     - 102.50 mW
     - 102.44 mW (102.438)
   * - clock tree power
     - not read
     - 7.88 mW
     - 7.83 mW
   * - worst setup at ss
     - +0.256 ns
     - +0.228 ns
     - +0.211 ns
   * - worst hold at ff
     - +0.031 ns
     - +0.035 ns
     - +0.033 ns
   * - hold cells
     - 62
     - 39
     - 33
   * - cell area
     - 308,045 um2
     - 306,099 um2
     - 305,926 um2
   * - registers' clock slew at tt
     - 146.6 ps
     - 149.7 ps
     - 149.5 ps
   * - static drop from the strap ends, worse rail
     - 0.306%
     - 0.311%
     - 0.310% (5.217 and 5.586 mV)

Release 1.4's power is given to two decimals in its records (102.44 mW),
so release 1.7's 102.438 mW is at that figure, not shown below it.

Not run
-------

- A file-by-file comparison of the hand-off views with release 1.6's,
  whose files were on the previous machine; the pin and spare tables
  were compared with the integration notes.
- The power of trials 22c and 22d.
- Carried over: the derivative's reset paths against the 2 ns least
  pulse, the DRC deck's density rules, the SRAMs' insides, LVS of the
  netlist with supplies, and the trellis equations against the standard.
