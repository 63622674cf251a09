trial-17: the compact derivative's clock trunk held, and the release 1.4 sign-off at dca253b
============================================================================================

Release 1.3 (995466e, run trial-16) left the derivative's trunk check at
99.681%, 11 pieces short of the trunk rule, so that ``make signoff`` in a
clean checkout ended failing. This run finds where the pieces come from,
makes three attempts at the cause, each judged at detailed route on the
trunk check before anything else was run, and releases the one that
closes the rule. It also reads the derivative's end-of-life margins and
the flow's slew report, and changes the order in which the flow's
reports read parasitics and constraints.

Every build of this run had ``LAYOUT_THREADS=12``, with its build folder
under ``/var/cache``, on a machine that had none of the earlier builds.
Trials ran in working checkouts; the attempts (a) and (b) in copies of
the working tree with their change uncommitted, and their builds were
not kept.

Release 1.3 built again
-----------------------

``make compact-check-trunk`` in a clean clone of 17c3dee (the head of
release 1.3, whose scripts are those of 995466e) gave the figures of
trial-16 again: 99.681%, 11 pieces, clk mean arrival 3.106 ns, setup
+0.235 ns at ss and hold +0.023 ns at ff in the flow's final report. The
trunk check on the database of each stage shows where the pieces came
in:

.. list-table::
   :header-rows: 1

   * - stage
     - trunk check
   * - route (after the 10 repair rounds of the route stage)
     - 99.928%, 1 piece: ``clknet_6_3__f_clk``, 22.14 um of met5 at 1.6 um
   * - balanced (the routed balance step)
     - 99.682%, 11 pieces in four nets
   * - repair_setup to repaired, final
     - the same 11 pieces

The balance step resized 17 cells that drive trunk nets, and routed
those nets again. None of the four nets that came out short is among
them: ``clknet_0_clk_split``, ``clknet_2_3__f__00644_``,
``clknet_3_0__f__00643_`` and ``clknet_3_2__f_clk`` kept their drivers,
and the router moved their wires out of the way of the nets that it
routed again, and tapered them. The step has no trunk repair of its
own.

The foot of the band
--------------------

Read on the balanced database: between two met5 supply straps (27.2 um
apart, each 3.2 um wide) the trunk has about 24 um, and a trunk wire on
met5 is 3.2 um wide and keeps 1.6 um to its neighbour, so that two of
them can't run on neighbouring tracks (3.4 um apart). Over x = 1,500 to
2,400 um, y = 700 to 830 um the trunk's met5 wires use the tracks at
725.90, 736.10, 753.10, 763.30, 780.30, 790.50, 807.50 and 817.70 um,
each shared end to end by up to 20 trunk nets. Where two of them end on
one track a few microns apart, the router keeps the wide rule on one and
narrows the other beside its via. One case of the 11:

.. code-block:: text

   clknet_3_0__f__00643_  met5 w=3.20 (1604.99 780.30)-(1609.91 780.30)
                          met5 w=1.60 (1609.91 780.30)-(1619.14 780.30)   short
                          met4 w=0.30 (1619.14 780.30)-(1619.14 790.50)   short
                          met5 w=1.60 (1619.14 790.50)-(1632.67 790.50)   short
   clknet_6_3__f_clk      met5 w=3.20 (1623.44 780.30)-(1669.57 780.30)   same track, 4.3 um on
   clknet_0__00642_       met5 w=3.20 (1603.77 790.50)-(1614.22 790.50)   same track, 4.9 um before

The pieces off the trunk layers are short jogs on met3, more than
10 um from any pin of their net, where the router leaves met4 to pass
another trunk net's via.

Attempts
--------

Each attempt ran ``make compact-check-trunk`` from the floorplan; the
route stage's trunk line and the trunk check of the finished design are
given. The route stage ends with 10 repair rounds, which route the
tapered nets again.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - nets short after each repair round of the route stage
     - pieces at route
     - pieces at the end
   * - release 1.3
     - none
     - 6, 6, 4, 5, 4, 9, 9, 5, 2, 2
     - 1
     - 11
   * - (c) 17c1
     - trunk held: each round holds every trunk net that keeps the rule
       by FIXED wires, and routes only the tapered ones; the routed
       repair steps keep the hold and repair the nets that they route
       again
     - 6, 2, 2, 2, 2, 2, 2, 2, 2, 2
     - 2
     - 1
   * - (c) 17c2
     - 17c1, and where a round leaves the same nets short as the one
       before, the held trunk nets within 10 um of the short pieces
       (20 um in the next such round) are routed again with them
     - 6, 2, 2, 4, 4, 6, 4, 1, 0
     - 0
     - 0
   * - (a) 17a
     - no hold; the tree's buffers kept out of the lowest 30 um of the
       band from 650 um west to 350 um east of the clock pin while the
       tree is built
     - 4, 1, 1, 0
     - 0
     - 4
   * - (b) 17b
     - no hold; the trunk rule with 1.5 times the spacing on met4 and
       met5
     - 6, 14, 13, 6, 4, 12, 16, 14, 14, 11
     - 29
     - 27

(c) Trunk held. The router leaves FIXED wires as they are when it routes
other nets; in a scratch session on the route stage's database, with
every other trunk net FIXED, routing ``clknet_6_3__f_clk`` again with
1,992 signal nets around the foot left no trunk net moved and no piece
short. In 17c1 the route stage's rounds stopped at two nets whose short
pieces were met3 jogs of 3.69 and 0.12 um, which the router took again in
every round beside the same held neighbours; the routed repair steps then
spent their 10 rounds each on the second of them
(``sram_clock_branch5925``, 0.12 um on met3), which the finished design
kept. 17c2 lets such a round route the neighbouring trunk nets again too:
the route stage reached no short piece in round 9, the balance step
reached none in its round 6 (3, 1, 1, 1, 1, 0 nets), and the later
steps found none. The hold is released in the final stage before
the router's check, which counts no fault on a FIXED wire; it counted 0.

(a) Crowd out of the foot. With the tree's buffers held out of the
band's lowest 30 um over the foot, the route stage converged in four
rounds, but without the hold the routed repair steps moved trunk wires
again and four pieces remained (on met5 at 1.6 um in
``clknet_0__00644_``, ``clknet_2_4__f__00642_`` and ``u_ring_reset.clk``,
on met4 at 0.3 um in ``clknet_leaf_0_clk``). Its tree differed (clk mean
arrival 2.919 ns in the flow), and the flow's final report read hold
-0.027 ns at ff; nothing else of it was run.

(b) Spacing for the trunk. At 1.5 times the spacing the route stage's
rounds wandered between 4 and 16 nets, and 29 pieces were short at
route, 27 at the end. The comment of the trunk rule in
``flow/settings.tcl`` records the same of twice the spacing on met5.

17c2 is kept (484ac9f). The outline, the macros, the pins and the power
grid are unchanged; the change is selected by ``trunk_hold`` in the
compact arrangement, and the base's scripts take the same steps as
before.

Flow reports: parasitics before constraints
-------------------------------------------

``flow/corner_report.tcl`` and ``flow/clock_report.tcl`` read the
constraints before the extracted parasitics. The constraints' port
budgets refer to the register nearest the mean clock arrival when they
are read, so the order changes the result: without the parasitics that
register is chosen on unextracted wires. Both scripts now read the
parasitics first (b1921f9). ``make compact-final-timing`` on the build of
release 1.3 (17c3dee), and ``make final-timing`` on the base of 65a1450
and of this release, which are the same layout:

.. code-block:: text

   derivative, constraints first:  func slow: setup 0.220 hold 0.165   shift slow: setup 0.147   func fast: hold 0.013
   derivative, parasitics first:   func slow: setup 0.241 hold 0.187   shift slow: setup 0.264   func fast: hold 0.031
   derivative, sign-off of release 1.3: setup +0.266 ns (shift, ss), hold +0.031 ns (ff)
   base, constraints first:        func slow: setup 0.252 hold 0.454
   base, parasitics first:         func slow: setup 0.136 hold 0.481
   base, sign-off:                 setup +0.324 ns (ss), hold +0.092 ns (ff)

On the derivative the new order brings the flow to the sign-off's
figures; on the base it does not. The base's worst setup in the flow is
the path from ``u_output.out_data[26]`` to ``scan_out[3]``, whose budget
counts from the chosen register: the flow chose
``u_input.event_a_port[3]`` (``u_bmu.u_tone_a.distances[11]`` with the
constraints first), while the sign-off's constraints, as it wrote them
for the same mode and corner, refer to ``u_ring.snapshot_hold[386]``. The
sign-off chooses on its own extraction, one corner at a time, and the
two extractions can lead to different registers, as they did here. The flow's port-path slacks are therefore estimates; the
comment in ``flow/corner_report.tcl`` says so. The clock report's
register and port-register skews do not depend on the choice: they read
the same in both orders, 0.282 and 0.181 ns for the base, 0.256 and
0.158 ns for this release's derivative.

The flow's slew report
----------------------

The flow's corner report at ss reads a slew slack of -0.250 ns on the
release 1.3 build and -0.176 ns on this release's, both modes, while
the sign-off's electrical check passes. It is not another corner: the
typical and fast corners read +0.005 and +0.113 ns (+0.053 and +0.150 ns
here). It is a real slew held to another limit. The pins over are the
loads of three nets at the root of the derivative's tree, with the
constraints' clock-path limit of 0.40 ns:

.. code-block:: text

   clkbuf_3_4__f_clk/A     0.400    0.576   -0.176 (VIOLATED)    load of clknet_0_clk_split, 0.367 pF
   clkbuf_0_clk_split/X    0.400    0.565   -0.165 (VIOLATED)
   clkbuf_0__00642_/X      0.400    0.455   -0.055 (VIOLATED)    and its five loads
   clkbuf_0_clk/X          0.400    0.408   -0.008 (VIOLATED)    and its four loads

The flow's timer reads the same 0.576 ns with the sign-off's own SPEF of
ss (``parasitics/ss_100C_1v60.spef`` of its output folder). The
sign-off's slew report at ss lists only SRAM pins over, held to their
view's 0.04 ns and set aside under ``[[timing.macro_pin]]``, and no pin
of the clock tree: its timer does not hold these buffer pins to the
constraints' clock-path limit. The base's worst
is +0.032 ns, a data pin. The cause is the derivative's arrangement:
its roots stand at the foot of the clock channel, about 710 um below
the band, and each drives the channel's height and its spread across
the band, 1,894 um of wide trunk wire for the root split in release
1.3.

One fix was tried and not kept (17d): the balance step gave each trunk
net whose driver was over 0.34 ns of slew on the extracted wires a
second driver beside the first with half the loads, in two passes, and
routed and extracted again before balancing. It split 10 nets; one pin
was still over (``clkbuf_7_0__f_clk/A``, 0.457 ns) and the clock report
read a register skew of 0.334 ns and a port-register skew of 0.170 ns,
against 0.256 and 0.158 ns without it. The miss stands in
``signoff/pending`` as a 'tool:' row, with the flow's corner report as
the check that stands in.

End-of-life margins
-------------------

Registers' clock slew at tt. The worst pin in the sign-off is
``u_ring.g_port[6].framing_errors[6]$_DFF_PN0_/CLK`` in trial-16 and in
this release: 147.33 ps then, 146.6 ps now, against 150 ps. Its leaf,
``clkbuf_leaf_22_clk``, drives 20 registers, this one 160 um from it,
and was taken down from clkbuf_16 to clkbuf_8 by the balance step's
power pass,
which keeps a smaller leaf only while its registers' slew at ss stays
within the tree's leaf limit of 0.23 ns. The flow reads 0.2308 ns at ss
and 0.1467 ns at tt at that pin. The limit of 0.23 ns at ss is what sets
the margin (run trial-16c: 0.30 ns gave 188.81 ps at tt). The trunk work
does not move it beyond 1 ps.

Shift setup from ``scan_in[3]``. The worst setup at ss is in ``shift``,
+0.266 ns in release 1.3 and +0.256 ns here, from ``scan_in[3]`` into
``ring_out_falling$_DFF_NP0_/SCD``. The register captures on the falling
edge of ``clk`` (through the ring clock's mux in test mode), so the port's
20 ns input delay leaves half of the 50 ns shift period, 5 ns, less the
difference of the launch reference and the capture clock (3.309 against
2.812 ns), the uncertainty (0.385 ns) and the scan flop's setup
(0.558 ns). The port is at x = 729 um on the south edge and the register
stands in the clock channel at (2175.1, 545.4) um: placement left it by
its port, and the routed repair's far-sink rule moved it 362 um, half
the way to its leaf buffer at the band's foot, for its clock slew. Six
buffers carry the 2 mm from the port in 3.30 ns. The trunk work does not move the register; the
10 ps come from the clock arrivals.

Weighed against release 1.3
---------------------------

The hold changes where the trunk runs, and with it the tree that the
balance step starts from (0.787 ns of register skew on the extracted
wires against 0.955 ns in trial-16) and where it stops (0.198 ns
predicted against 0.160 ns). Against release 1.3 the derivative's
register skew rose by 10 ps and its port-register skew by 29 ps, both
targets already missed; its power rose by 0.04 mW. Its mean arrival fell
by 34 ps, it has 246 fewer hold cells and 2,060 um2 less cell area, and
its setup and hold at sign-off are within 10 ps of release 1.3's. The
trunk rule is part of the specification's done criterion and the skew and
power targets stay missed either way, so the hold is kept.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (trial-16)
     - release 1.4 (trial-17)
   * - trunk check
     - 99.681%, 11 pieces short
     - 100.000%
   * - register skew at ss (clock report)
     - 0.246 ns
     - 0.256 ns
   * - port-register skew at ss, both modes
     - 0.129 ns
     - 0.158 ns
   * - clk mean arrival at ss
     - 3.106 ns
     - 3.072 ns
   * - power, sustained workload
     - 102.40 mW
     - 102.44 mW
   * - hold cells
     - 308
     - 62
   * - cell area
     - 310,105 um2
     - 308,045 um2
   * - standard cells, routed
     - 31,936
     - 31,688

Release build
-------------

Release 1.4 is dca253b, built in a clean clone with ``LAYOUT_THREADS=12``
and ``SIGNOFF_CORES=10``: ``make signoff`` (77 minutes, exit 0), then
``make release`` in the same checkout, with ``make compact-handoff`` run
there beside the release runs. Release 1.2 (65a1450) was built in a
clean clone of its own with the same thread count (``make finish eco``),
and the base's and the ECO's DEFs of both builds compare equal:

.. code-block:: text

   c881f174228e7b16248d6fc1c344d858  build/layout/route.def       (65a1450: the same)
   28ee44a01f2d05a72ae394321789b8dc  build/layout/final.def       (65a1450: the same)
   bb1401548ce4fe4c60c435f7da19937e  build/eco/layout/final.def   (65a1450: the same)
   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tcm_decoder-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Their sign-offs recorded the figures of release 1.2 (setup +0.32353 and
+0.32283 ns, hold +0.092312 ns, 102.11 mW, 306,544 um2), and their
static drop fed from the strap ends read 0.314% as before. The
derivative's route and final DEFs are byte-identical to those that the
working checkout built before the release with the same scripts. Its steps and the project's own checks:

.. code-block:: text

   trunk repair round 9: 0 nets short of the rule                (route stage)
   balance clk: 51 cells resized (32 clock buffers downsized) in 22 rounds, 7142 trials; skew 0.787 to 0.198 ns, mean 2.931 to 3.052 ns; 37 pin wires kept
   trunk repair round 6: 0 nets short of the rule                (balance step)
   PASS scan_chains: 4 chains of 1286/1285/1285/1286 flops, none ending on one of 6 synchronizer first stages, 90 idle spare registers left out, a falling-edge register heading chain 3
   17 passed, 0 failed
   scan shift PASS: 4 chains, 5142 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.517 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.276 ns after the rising edge at the pin, slack 1.776 ns to the 40 ns budget from the mean arrival 2.366 ns
   clk mean arrival, func                        slow     4.265        3.072        at most 3.200  met
   register skew                                 slow     0.228        0.256        at most 0.150  missed
   port-register skew, both modes                slow     0.129        0.158        at most 0.100  missed
   hold cells                                    slow     2,554        62           at most 1,000  met

Its sign-off recorded its figures in ``runs/signoff.csv``, and the drop
from the strap ends passed on its power:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 348 s
   PASS  slack        48 of 48 items passed, 348 s
   PASS  power        4 of 4 items passed, 357 s
   PASS  clocks       13 of 13 items passed, 388 s
   PASS  lvs          10 of 10 items passed, 555 s
   PASS  drc          3 of 3 items passed, 925 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=3.0805e+05 wire_length_um=1.4742e+06 power_mw=102.44 period_ns=12.82 setup_slack_ns=0.25637 hold_slack_ns=0.030672 ...
   SIGNOFF PASS tcm_decoder_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        64       29.13    5.508    0.306   1838.39    470.56       5.51        3.0    PASS  _34303_
   VSS        64       29.13    5.448    0.303   1773.07    456.67       5.45        3.0    PASS  TAP_TAPCELL_ROW_163_1_1180

``make signoff`` ended with the derivative's trunk check, on a damaged
copy first (one trunk segment narrowed), which must fail, and then on the
finished design:

.. code-block:: text

   trunk: 80 clock nets above the leaf level, 29678.65 um of wire, 97.364% on met4-met5 at 2 times the least width
   FAIL trunk: 1 pieces short of the rule, listed in build/compact/layout/trunk_damaged.trunk.rpt
   trunk: 80 clock nets above the leaf level, 29678.65 um of wire, 100.000% on met4-met5 at 2 times the least width
   trunk: 1030 pin stubs set aside, 534.85 um in all, the longest 10.47 um on met3 in clknet_6_8__f_clk
   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside (table in build/compact/layout/final.trunk.rpt)

Its worst setup at ss is +0.256 ns in ``shift`` and +0.547 ns in
``func``; its worst hold at ff is +0.031 ns in ``func`` and +0.034 ns in
``shift``. Its cell area is 308,045 um2 against the goal of 310,759 um2.

``make release`` in the same checkout (59 minutes) compared each
configuration with the record that ``make signoff`` had written:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make compact-handoff`` wrote the derivative's views and read the
abstract back:

.. code-block:: text

   abstract: 128 signal pins on their edges and layers, 64 supply straps on met5, routing layers closed
   clk mean arrival at the registers: 2.911 ns
   ring_clk mean arrival at the registers: 2.289 ns

The pin and spare tables of the integration notes were written by
``flow/pin_table.py`` and ``flow/spare_table.py`` from this build's
hand-off pin list and routed DEF; both equal trial-16's. The pictures are
those of ``make compact-spare-picture`` (``trial-17-compact.png``, the
macros and spare clusters named) and of ``make compact-clock-picture``
(``trial-17-channel-foot.png``, the clock nets alone at the foot of the
clock channel, between ``u_points.u_high_2`` and ``u_survivor.u_bank_1``,
up to 150 um into the band) on the routed database of this build.

Local CI (``.ci/run`` in a clean clone of dca253b, empty HOME) passed in
9 minutes beside the release build.

Not checked in this run
-----------------------

- Whether holding the trunk with the tree's buffers kept out of the
  channel's foot (17a with the hold) would balance better; 17a was judged
  on the trunk check alone.
- A repeater at the band's foot for the root nets, in place of the second
  drivers of 17d.
- Carried over: DRC density rules, the SRAMs' insides, LVS with supplies,
  the trellis equations against the standard, and the function of the
  idle spare cells.
