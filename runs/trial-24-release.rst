trial-24: the derivative's power, and make signoff of release 1.8
=================================================================

Release 1.8's candidate for the derivative (commit 5a156a8, run
trial-23) read 102.494 mW in the sign-off's power check, against 102.442
mW in release 1.4 and 102.438 mW in release 1.7, the figures with which
the miss of the 101.5 mW target was listed. This run reads where the
0.056 mW went, tries the SRAM clock taps at a smaller size (trials 24a to
24e), keeps none of them, and runs ``make signoff`` in a clean clone of
the head, f5e17db, whose flow is that of 5a156a8.

Every build ran on the machine of run trial-23, with its build folders
under ``/var/cache``.

Where the power went
--------------------

A build of release 1.7's head (a07910f) with ``make compact-final-timing
LAYOUT_THREADS=8`` read 102.44 mW in ``signoff run
signoff/tcm_decoder_compact.toml --only power``. Its power per instance,
set against that of trial 23d (``power/instances.tsv`` of both runs), in
uW at tt:

.. code-block:: text

   group                         a07910f    23d       change
   clock tree cells              7800.4    7828.2     +27.8
     clk root and its halves      154.0     159.6      +5.6   (the relay: a third clkbuf_16)
   registers                    13046.4   13057.9     +11.5
   SRAMs                        21840.5   21850.3      +9.8
   other logic                   4433.7    4438.9      +5.2
   repair buffers                5259.8    5261.6      +1.8   (rebuffer -92.3, max_length +52.1,
                                                               load_slew +42.4, port_buffer -19.4,
                                                               max_cap +19.1)
   hold, antenna, fanout and
   scan-out buffers                57.3      56.7      -0.6
   all instances                52438.1   52493.6     +55.5

The relay itself, a third clkbuf_16 above the band, costs some 14 uW
inside itself, but the root net's channel wire is now run once, not
twice, and the top of the tree costs 5.6 uW more in all. The rest of the
rise is spread over the tree's resizing in the balance step, the
registers' and SRAMs' clock slews and the repair's buffers, which all
differ once the tree above them differs. No single cell or net holds it.

The six SRAM clock taps, each a clkbuf_16 beside the clock pins of one
SRAM or a pair, drive 0.009 to 0.023 pF each and spend 13.0 to 13.4 uW
inside themselves; a clkbuf_8 spends about 6.4 uW at such a load
(its tt Liberty's internal energy at a light load and 78 MHz). They were the largest saving in sight that leaves the
register tree as it is.

Trials
------

24a: the routed balance step, after the register balance, tries each
cell of the SRAM tree, the taps first, at the smaller clock buffers whose
input pin covers its own (so that the pin's wire could be kept), held to
the leaf slew limit (0.22 ns) at the SRAM pins and the trunk limit (0.34
ns) above them. It took the six taps and the two lightest branches to
clkbuf_8. Built with ``LAYOUT_THREADS=12`` in the checkout of the trials;
its stages up to the route were byte-identical to trial 23d's.

.. code-block:: text

   SRAM tree: 8 of 15 cells downsized
   func slow: setup 0.216 hold 0.222 slew_slack 0.024 arrival_clk 3.077 arrival_ring_clk 2.202
   register skew                           slow     0.228        0.143        at most 0.150  met
   port-register skew, both modes          slow     0.129        0.081        at most 0.100  met
   figures: power_mw=102.45 period_ns=12.82 setup_slack_ns=0.21705 hold_slack_ns=0.024928
   slew/func/tt_025C_1v80 pass 147.34 ps (at most 150), u_ring.shadow[6]$_DFFE_PN0P_/CLK; 0 of 5146 pins over
   FAIL trunk: 5 pieces short of the rule, listed in build/compact/layout/final.trunk.rpt
   short of the rule: sram_clock_branch5847: 188.44 um on met3 at 0.300 um wide from (2243.73 708.90) to (2432.18 708.90)
   short of the rule: sram_clock_branch5849: 223.04 um on met3 at 0.300 um wide from (2631.24 977.50) to (2854.28 977.50)

102.452 mW, with a clock tree of 7.805 mW, and both skew targets met,
but the two branches from the foot of the band east to the taps of the
output memories in the column came out partly on met3.

24b: the taps built as clkbuf_4 in the clock tree stage
(``flow/cts.tcl``), with ``LAYOUT_THREADS=12``: 102.29 mW, but 33 pieces
short of the trunk rule at the end, on the same two branches and on the
relays to two band taps, which ran on met1 to met3 for up to 715 um; the
mean arrival of ``clk`` at ss was 3.238 ns by the flow's timer, over the
3.2 ns target. A clkbuf_4's input pin does not lie where a clkbuf_16's
does.

24c: the taps built as clkbuf_8 in the clock tree stage, with
``LAYOUT_THREADS=7`` beside 24d: the route stage's trunk repair left 11
pieces short, on the two column branches. Stopped before its sign-off
checks.

24d: as 24c, with the SRAM tree's two relays of clkbuf_8 too: 87 pieces
short after the route stage. Stopped.

24e (commit ab29ee3): as 24a but with the taps alone, in a clean clone
with ``LAYOUT_THREADS=12``, as the derivative's part of ``make signoff``:

.. code-block:: text

   balance clk: 42 cells resized (34 clock buffers downsized) in 13 rounds, 3658 trials; skew 0.361 to 0.155 ns, mean 3.009 to 3.046 ns
   SRAM taps: 6 of 6 downsized
   [WARNING GRT-1344] The FIXED or COVER wires of 17 net(s) were removed (first: clknet_leaf_2_clk), because the nets changed or a pin was missed. detailed_route wires these nets anew.
   trunk repair round 1: 8 nets short of the rule clock_root_relay5835 clock_root_relay5835_split sram_clock_branch5847 sram_clock_branch5849 clknet_leaf_2_clk clknet_3_3_0_clk clknet_3_0__f__00643_ clknet_4_5__f_clk
   trunk repair round 10: 3 nets short of the rule sram_clock_branch5847 sram_clock_branch5849 u_ring_reset.clk

The incremental global route takes down the wires of every net whose
pins change, covered or not: 17 nets against 11 in trial 23d, the six
more being the taps' input nets. Once the design is routed, the two
column branches (about 830 and 1040 um) find no room on met4 and met5
from the foot of the band, and in every trial that routed them again
they stayed short. The run was stopped in the derivative's repair, the
step was reverted (f5e17db), and ``make signoff`` started again on the
head.

24f: the taps alone, swapped to clkbuf_8 before the routed repair opens
its incremental global route, so that the route sees no change on their
input nets, and only their output nets routed again; a scratch clone of
f5e17db with that change, on a copy of trial 23d's build, with
``LAYOUT_THREADS=12``. The trunk held, as in trial 23d, but the final
stage stopped on four antenna violations, on the four longest tap
input nets:

.. code-block:: text

   [WARNING GRT-1344] The FIXED or COVER wires of 11 net(s) were removed (first: clknet_leaf_2_clk), ...
   trunk repair round 3: 0 nets short of the rule
   ERROR: 4 antenna violations
   Net: sram_clock_relay5841
     Pin:   sram_clock_tap_25839/A (sky130_fd_sc_hd__clkbuf_8)
       Layer: met5
         Partial area ratio: 4173.10
         Required ratio: 3872.32 (Side area) (VIOLATED)
   (and sram_clock_relay5844, sram_clock_branch5847, sram_clock_branch5849)

Those nets run 700 to 1040 um on met5, which the input gate of a
clkbuf_16 carries within the side-area ratio and that of a clkbuf_8 does
not. This is also why the router, given a clkbuf_8 or clkbuf_4 at the
end of these nets in trials 24a to 24e, kept them off met5 for long
stretches and broke the trunk rule.

The register balance's own "pin wires kept" count rests on the same
cover test and overstates what is kept: its trunk nets are routed again
and repaired in the same rounds, as in trial 23d.

The release build
-----------------

``make signoff LAYOUT_THREADS=12 SIGNOFF_CORES=12`` ran in a clean clone
of f5e17db from 22:21, with ``make compact-gds`` in the same checkout
beside it from the start of the base's route, which built the
derivative's layout stages ahead of its sign-off; their stamps then let
``make signoff`` take them as they were. The routed DEFs of the base and
the derivative are byte-identical to those of run trial-23 (and the
derivative's to trial 23d's, sha256 f01ac01d...). It ended at 00:39 with exit 0, after 138 minutes; the three DRC runs took 2506, 2350 and 2003 s.

The base and the ECO gave the figures of trial-22 and trial-23 line for
line:

.. code-block:: text

   balance clk: 35 cells resized (3 clock buffers downsized) in 35 rounds, 10821 trials; skew 0.449 to 0.190 ns, mean 3.069 to 3.136 ns; 17 pin wires kept
   func slow: setup 0.110 hold 0.212 slew_slack 0.012 arrival_clk 3.146 arrival_ring_clk 2.123
   the slew check failed on the damaged copy as it must
   PASS  drc          3 of 3 items passed, 2506 s
   figures: ... cell_area_um2=3.0217e+05 wire_length_um=1.5057e+06 power_mw=102.02 period_ns=12.82 setup_slack_ns=0.11062 hold_slack_ns=0.031138 ...
   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        68       28.90    5.026    0.279   1802.51    476.00       5.03        3.0    PASS  clkbuf_leaf_50_clk
   VSS        70       28.90    5.819    0.323   1138.27   1365.73       5.82        3.0    PASS  TAP_TAPCELL_ROW_498_44878
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.503 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.254 ns after the rising edge at the pin, slack 1.471 ns to the 40 ns budget from the mean arrival 2.124 ns
   PASS  drc          3 of 3 items passed, 2350 s
   figures: ... cell_area_um2=3.0217e+05 wire_length_um=1.5066e+06 power_mw=102.03 period_ns=12.82 setup_slack_ns=0.11062 hold_slack_ns=0.031104 ...
   SIGNOFF PASS tcm_decoder-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The derivative:

.. code-block:: text

   func slow: setup 0.213 hold 0.194 slew_slack 0.036 arrival_clk 3.042 arrival_ring_clk 2.239
   ERROR: func slow: a pin is over its slew limit, worst slack -0.300 ns
   the slew check failed on the damaged copy as it must
   clk mean arrival, func                  slow     4.265        3.042        at most 3.200  met
   register skew                           slow     0.228        0.192        at most 0.150  missed
   port-register skew, both modes          slow     0.129        0.111        at most 0.100  missed
   PASS spare_reach: 5146 registers within 250 um of 90 spare registers, the worst u_tbu.sliced_x\[1\]\[47\]$_DFF_P_ is 202.6 um from the nearest spare register spare_c04r0_sdfrtn
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.524 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.443 ns after the rising edge at the pin, slack 1.484 ns to the 40 ns budget from the mean arrival 2.239 ns
   PASS  lvs          10 of 10 items passed, 1128 s
   PASS  drc          3 of 3 items passed, 2003 s
   figures: ... cell_area_um2=3.0629e+05 wire_length_um=1.4579e+06 power_mw=102.49 period_ns=12.82 setup_slack_ns=0.21364 hold_slack_ns=0.032345 ...
   SIGNOFF PASS tcm_decoder_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        64       29.16    5.238    0.291   1848.05    470.56       5.24        3.0    PASS  u_ring.g_port\[0\].framing_errors\[7\]$_DFF_PN0_
   VSS        64       29.16    5.396    0.300   1059.61    456.96       5.40        3.0    PASS  rebuffer7535
   trunk: 75 clock nets above the leaf level, 31106.33 um of wire, 100.000% on met4-met5 at 2 times the least width
   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside (table in build/compact/layout/final.trunk.rpt)

``runs/signoff.csv`` is the file that this run wrote: the base's and the
ECO's rows are unchanged, and the derivative's now hold release 1.8's
figures (102.494 mW, 306,293 um2). The derivative's clock picture of
this run is byte-identical to ``runs/trial-23-compact-clock.png``.

``make release`` and the hand-off views were not run on f5e17db.

Not run or not checked
----------------------

- ``make release`` and ``make eco-handoff compact-handoff`` on f5e17db.

- A power repair of the derivative that keeps both the trunk rule and
  the antenna rule: the taps of 24f with a diode at their inputs, or
  with the long nets broken by a buffer before the tap, were not tried.
  Trial 24f's power was not measured, since its layout stopped at the
  final stage; by the taps' own figures above it would save some 45
  uW, which from trial 23d's 102.494 mW is near release 1.4's
  102.442 mW, not clearly below it.
- The ring_clk tree is not balanced by the routed balance step.
- Carried over: the derivative's reset paths for the 2 ns pulse, DRC
  density rules, the SRAMs' insides, LVS of the netlist with supplies,
  and the trellis equations against the standard.
