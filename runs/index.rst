Runs
====

Each row is one run of the flow. Setup slacks are at ss_100C_1v60 and hold
slacks at ff_n40C_1v95, with the constraints' derates and uncertainty. Before
the clock tree they are with ideal clocks, and in the sign-off runs with
extracted parasitics in both modes. Cell counts leave out taps and fill, and
area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - trial-01, DIST_BITS 6
     - ba4e2e5
     - placement
     - +1.03
     - 0
     - not run
     - not run
     - not run
     - 26,711
     - 216,037 at synthesis
   * - trial-01, DIST_BITS 7
     - ba4e2e5
     - placement
     - +2.04
     - 0
     - not run
     - not run
     - not run
     - 28,064
     - 224,529 at synthesis
   * - trial-01, DIST_BITS 8
     - ba4e2e5
     - placement
     - +1.10
     - 0
     - not run
     - not run
     - not run
     - 29,753
     - 232,958 at synthesis
   * - trial-01, DIST_BITS 9
     - ba4e2e5
     - placement
     - +0.75
     - 0
     - not run
     - not run
     - not run
     - 26,980
     - 228,030 at synthesis
   * - trial-02
     - 79e331e
     - placement, scan stitched
     - +1.10
     - 0
     - not run
     - not run
     - not run
     - 29,754
     - 265,121 at scan-flop areas
   * - trial-03
     - 0028e0b
     - GDS, full sign-off
     - +1.329
     - 0
     - +0.076
     - 0
     - 8 (npc.2)
     - 32,970
     - 316,569
   * - trial-04
     - 3f000cc
     - GDS, full sign-off, SIGNOFF PASS
     - +1.267
     - 0
     - +0.075
     - 0
     - 0
     - 33,566
     - 320,399
   * - trial-05
     - e2f65c5
     - GDS, full sign-off, SIGNOFF PASS
     - +1.376
     - 0
     - +0.048
     - 0
     - 0
     - 32,220
     - 316,338
   * - trial-06
     - e0ea419
     - GDS, full sign-off and release run, SIGNOFF PASS
     - +1.376
     - 0
     - +0.048
     - 0
     - 0
     - 32,220
     - 316,338
   * - trial-07, 13 layouts
     - none, scratch states of the clock tree script
     - routed, clock report, no sign-off
     - +0.87 to +1.90
     - 0
     - +0.05 to +0.10
     - 0
     - not run
     - not read
     - not read
   * - trial-08
     - 6b0544d
     - GDS, full sign-off, SIGNOFF PASS
     - +1.844
     - 0
     - +0.093
     - 0
     - 0
     - 29,907
     - 307,994
   * - trial-09
     - 2f96346
     - GDS, full sign-off and release run, SIGNOFF PASS
     - +0.389
     - 0
     - +0.090
     - 0
     - 0
     - 29,802
     - 303,974
   * - trial-10, spare placements
     - d6768fc and scratch states before it
     - routed; sign-off at d6768fc, SIGNOFF PASS
     - +0.324
     - 0
     - +0.092
     - 0
     - 0
     - 30,618
     - 306,540
   * - trial-11, ECO builds
     - 22836ef, 13aaeea and scratch states
     - ECO routed; ECO sign-off with one setup miss, then its slack check passed
     - +0.323
     - 0
     - +0.092
     - 0
     - 0
     - 30,618
     - not read
   * - trial-12, base
     - 65a1450
     - GDS, full sign-off and release run, SIGNOFF PASS
     - +0.324
     - 0
     - +0.092
     - 0
     - 0
     - 30,618
     - 306,544
   * - trial-12, ECO
     - 65a1450
     - ECO on the routed base, full sign-off and release run, SIGNOFF PASS
     - +0.323
     - 0
     - +0.092
     - 0
     - 0
     - 30,618
     - 306,544
   * - trial-13, compact
     - 4c1ae89 (working checkout)
     - first routed trials of the derivative: ring straps against the core
       straps, then pin access, supply, routed repair and trunk repair
       rounds; sign-off's slack and electrical checks passed on 13c
     - +0.550
     - 0
     - +0.049
     - 0
     - 0
     - 32,381
     - not measured
   * - trial-14, base and ECO
     - 7545da2
     - base and ECO of release 1.2 rebuilt, final DEFs byte-identical,
       full sign-offs and release runs, SIGNOFF PASS on both
     - +0.324
     - 0
     - +0.092
     - 0
     - 0
     - 30,618
     - 306,544
   * - trial-14, compact
     - 745436e
     - the compact derivative: layout, routed repair, own checks, full
       sign-off (SIGNOFF PASS) and release run; trunk check missed
     - +0.032
     - 0
     - +0.121
     - 0
     - 0
     - 32,739
     - 317,269
   * - trial-15c, compact
     - 73a07f9
     - the derivative's routed tree balanced and hold repaired on routed
       wires alone, after trials 15a, 15b and 15d in working checkouts;
       rebuilt in a clean clone, full sign-off (SIGNOFF PASS)
     - +0.547
     - 0
     - +0.031
     - 0
     - 0
     - 32,086
     - 311,140
   * - trial-15e, compact
     - 23dad3a (working checkout)
     - the routed repair's slew margin at 10%; full sign-off (SIGNOFF
       PASS), hold from ``out_ready`` below the repair's margin
     - +0.252
     - 0
     - +0.019
     - 0
     - 0
     - 31,936
     - 310,490
   * - trial-15, base and ECO
     - 8bb3316
     - base and ECO of release 1.2 rebuilt by ``make signoff``, routed and
       final DEFs byte-identical, full sign-offs and release runs, SIGNOFF
       PASS on both
     - +0.324
     - 0
     - +0.092
     - 0
     - 0
     - 30,618
     - 306,544
   * - trial-15, compact (15f)
     - 8bb3316
     - the routed repair reads its constraints after the parasitics; full
       sign-off (SIGNOFF PASS) by ``make signoff`` and release run; trunk
       check missed
     - +0.251
     - 0
     - +0.032
     - 0
     - 0
     - 31,936
     - 310,488
   * - trial-16c, compact
     - 2d43a57
     - leaf clock buffers taken down at 0.30 ns of leaf slew, with the
       wires of covered pins kept; full sign-off by ``make signoff``,
       clocks check failed (188.81 ps of clock slew at tt)
     - +0.282
     - 0
     - +0.031
     - 0
     - 0
     - 31,860
     - 308,253
   * - trial-16, base and ECO
     - 995466e
     - base and ECO of release 1.2 rebuilt by ``make signoff``, routed and
       final DEFs byte-identical, full sign-offs and release runs, SIGNOFF
       PASS on both
     - +0.324
     - 0
     - +0.092
     - 0
     - 0
     - 30,618
     - 306,544
   * - trial-16, compact (16g)
     - 995466e
     - leaf clock buffers taken down within the tree's leaf slew limit;
       full sign-off (SIGNOFF PASS) by ``make signoff`` and release run;
       trunk check missed
     - +0.266
     - 0
     - +0.031
     - 0
     - 0
     - 31,936
     - 310,105
   * - trial-17a, compact
     - 484ac9f, trunk hold off, uncommitted change
     - tree buffers kept out of the band's lowest 30 um over the channel
       foot while the tree is built; trunk check 4 pieces short; figures
       of the flow's final report
     - +0.540
     - 0
     - -0.027
     - 0
     - 0
     - 31,616
     - not measured
   * - trial-17b, compact
     - 484ac9f, trunk hold off, uncommitted change
     - trunk rule with 1.5 times the spacing; trunk check 27 pieces short;
       figures of the flow's final report
     - +0.219
     - 0
     - +0.029
     - 0
     - 0
     - 31,791
     - not measured
   * - trial-17c1, compact
     - 17c3dee, uncommitted change
     - trunk held by FIXED wires, tapered nets routed again alone; trunk
       check 1 piece short; figures of the flow's final report
     - +0.270
     - 0
     - +0.029
     - 0
     - 0
     - 31,901
     - not measured
   * - trial-17c2, compact
     - 484ac9f
     - trunk held, held neighbours of repeating short pieces routed again
       too; trunk check 100.000%; sign-off without GDS (drc and lvs could
       not run)
     - +0.256
     - 0
     - +0.031
     - 0
     - 0
     - 31,688
     - 308,045
   * - trial-17d, compact
     - f9d4755, uncommitted change
     - 17c2 with a second driver on trunk nets over 0.34 ns of slew before
       the balance, not kept; register skew 0.334 ns; figures of the
       flow's final report
     - +0.545
     - 0
     - +0.030
     - 0
     - 0
     - 31,945
     - not measured
   * - trial-17, base and ECO
     - dca253b
     - base and ECO of release 1.2 rebuilt by ``make signoff``, routed and
       final DEFs byte-identical to a build of 65a1450, full sign-offs and
       release runs, SIGNOFF PASS on both
     - +0.324
     - 0
     - +0.092
     - 0
     - 0
     - 30,618
     - 306,544
   * - trial-17, compact
     - dca253b
     - trunk held (17c2); full sign-off (SIGNOFF PASS) by ``make signoff``
       and release run; trunk check 100.000%
     - +0.256
     - 0
     - +0.031
     - 0
     - 0
     - 31,688
     - 308,045
   * - trial-18, base, first build
     - 93831a5
     - the mended RTL with the flow of release 1.4: clk mean arrival 4.301
       ns, register skew 0.542 ns; sign-off failed electrical (SRAM address
       slew 1.009 ns), stopped in DRC
     - -0.015 (flow)
     - 0
     - +0.092 (flow)
     - 0
     - 0
     - 30,713
     - not read
   * - trial-18, base
     - 3426d03
     - leaves of 20 registers, routed repair and trunk hold; full sign-off
       (SIGNOFF PASS) by ``make signoff``
     - +0.497
     - 0
     - +0.033
     - 0
     - 0
     - 30,007
     - 303,185
   * - trial-18, ECO
     - 3426d03
     - ECO on the new base; sign-off failed electrical (spare inputs on
       ``test_mode`` at 1.646 ns); fixed in a656bd2
     - +0.497
     - 0
     - +0.033
     - 0
     - 0
     - 30,007
     - 303,185
   * - trial-18, compact
     - 3426d03
     - to GDS with leaves of 20 registers; sign-off's slack, electrical and
       clock checks passed on a trial build; whole sign-off not run
     - +0.308
     - 0
     - +0.031
     - 0
     - 0
     - 31,401
     - not read
   * - trial-19, base
     - df09bd9
     - release 1.5: ``make signoff`` in a clean clone, SIGNOFF PASS; the
       same figures as trial-18
     - +0.497
     - 0
     - +0.033
     - 0
     - 0
     - 30,007
     - 303,185
   * - trial-19, ECO
     - df09bd9
     - release 1.5: spare inputs from the nearest nets of the
       ``test_mode`` and ``scan_en`` trees; SIGNOFF PASS
     - +0.497
     - 0
     - +0.033
     - 0
     - 0
     - 30,007
     - 303,185
   * - trial-19, compact
     - df09bd9
     - release 1.5: SIGNOFF PASS, the layout of trial-18 built again
     - +0.308
     - 0
     - +0.031
     - 0
     - 0
     - 31,401
     - 306,755
   * - trial-20, base, trial 20k
     - 4d98b0b with the tree stage and balance step edited
     - from trial-19's placement to GDS: clkbuf_16 above leaves of 24,
       forecast from the tree on, 3.146 ns, 0.197 ns of skew; sign-off's
       power, clocks, slack and electrical groups passed
     - +0.111
     - 0
     - +0.031
     - 0
     - 0
     - 29,628
     - not read
   * - trial-20, compact, trial 20o
     - 4d98b0b with the tree stage and balance step edited
     - from trial-19's placement to GDS: leaves of 23, 2.812 ns, 0.187 ns
       of skew, 102.50 mW; sign-off's power, clocks, slack and electrical
       groups passed
     - +0.228
     - 0
     - +0.035
     - 0
     - 0
     - 31,222
     - not read
   * - trial-21, base
     - 08a5e62
     - release 1.6: ``make signoff`` in a clean clone, SIGNOFF PASS; the
       figures of trial 20k
     - +0.111
     - 0
     - +0.031
     - 0
     - 0
     - 29,628
     - 302,170
   * - trial-21, ECO
     - 08a5e62
     - release 1.6: the same spares as release 1.5; SIGNOFF PASS
     - +0.111
     - 0
     - +0.031
     - 0
     - 0
     - 29,628
     - 302,170
   * - trial-21, compact
     - 08a5e62
     - release 1.6: SIGNOFF PASS; 2.812 ns, 0.187 ns of skew, 102.50 mW, the figures of trial 20o
     - +0.228
     - 0
     - +0.035
     - 0
     - 0
     - 31,222
     - 306,099
   * - trial-24, base
     - f5e17db
     - release 1.8: ``make signoff`` in a clean clone, SIGNOFF PASS; the
       routed design of release 1.7
     - +0.111
     - 0
     - +0.031
     - 0
     - 0
     - 29,628
     - 302,170
   * - trial-24, ECO
     - f5e17db
     - release 1.8: SIGNOFF PASS; release 1.7's
     - +0.111
     - 0
     - +0.031
     - 0
     - 0
     - 29,628
     - 302,170
   * - trial-24, compact
     - f5e17db
     - release 1.8: SIGNOFF PASS; the clk root's relay, 3.042 ns, 0.192 ns
       of skew, 102.49 mW, the routed design of trial 23d
     - +0.214
     - 0
     - +0.032
     - 0
     - 0
     - 31,234
     - 306,293

Records
-------

- ``trial-01-dist-bits.rst``: the choice of DIST_BITS.
- ``trial-02-placement.rst``: the first placement of the full design.
- ``trial-03-first-signoff.rst``: the first full pass to GDS and sign-off.
- ``trial-04-signoff.rst``: the second full sign-off, which passed.
- ``trial-05-signoff.rst``: the sign-off with the RTL check proved register
  by register, the clock tree's latency traced, the flow's timing set beside
  the sign-off's, and the band's density measured.
- ``trial-06-release.rst``: the sign-off and the release run of release 1.0.
- ``trial-07-clock-trials.rst``: the clock tree trials for release 1.1, the
  designed star tree among them.
- ``trial-09-release.rst``: the sign-off and the release run of release
  1.1, with the sign-off of trial-08 before power recovery.

- ``trial-10-spares.rst``: where the spare cells of release 1.2 go in, and
  the power recovery that keeps the cell area to its goal.
- ``trial-11-eco.rst``: the builds of the ``ring_out`` ECO on the routed
  base.
- ``trial-12-release.rst``: the sign-off and the release runs of release
  1.2, base and ECO.
- ``trial-13-compact-route.rst``: the first routed trials of the compact
  derivative, before any timing work.
- ``trial-14-release.rst``: the sign-off and the release runs of release
  1.3, the base and the ECO rebuilt and the compact derivative.
- ``trial-15-release.rst``: the compact derivative's clock balance, hold
  repair on routed wires and slew margin, and the sign-off and release
  runs of release 1.3 at 8bb3316.
- ``trial-16-release.rst``: the compact derivative's clock tree power,
  and the sign-off and release runs of release 1.3 at 995466e.
- ``trial-17-release.rst``: the compact derivative's trunk held in
  place, the three attempts at the trunk rule, the flow's reports and slew,
  the end-of-life margins, and the sign-off and release runs of release
  1.4 at dca253b.
- ``trial-18-release.rst``: the counter snapshot at a core reset, its
  mend and test, the layout of the new netlist, and ``make signoff`` at
  3426d03, which passed on the base and failed on the ECO.
- ``trial-19-release.rst``: ``make signoff``, the release runs and the
  hand-off of release 1.5 at df09bd9, base, ECO and derivative.
- ``trial-20-clock-tree.rst``: why the clock trees of release 1.5 came
  out later and more skewed, the builder's depth by leaf size, and the
  routed trials of the base and the derivative.
- ``trial-21-release.rst``: ``make signoff`` and the hand-off of release
  1.6 at 08a5e62, base, ECO and derivative.
- ``trial-22-release.rst``: the buffers above the leaves in the balance
  step's power pass (trials 22a to 22d), and ``make signoff``, ``make
  release`` and the hand-off of release 1.7 at 932e40b, base, ECO and
  derivative.
- ``trial-23-release.rst``: the derivative's clock-path slew, its cause,
  the root relay and the moves of far leaves (trials 23a to 23d), the
  flow's slew check, and ``make signoff`` at 5a156a8, which passed on
  the base and the ECO.
- ``trial-24-release.rst``: where the derivative's power went with the
  relay, the trials of smaller SRAM clock taps (24a to 24f) and why none
  was kept, and ``make signoff`` of release 1.8 at f5e17db, base, ECO and
  derivative.

``signoff.csv`` holds the figures that the sign-off recorded, for
``tcm_decoder`` (the base), ``tcm_decoder-eco`` and
``tcm_decoder_compact``, all three from trial-24 (release 1.8); the
base's and the ECO's are those that trial-22 and trial-23 recorded. The
derivative's of trial-22 (release 1.7) are in its history at commit
f5e17db. The derivative's of trial-21 are in its history
at commit 5321e00. Those of trial-19 are in its history at commit 4d98b0b. Those of trial-18, the base's and the
ECO's from its failing run at 3426d03 with the derivative's of trial-17,
are in its history at commit df09bd9. The base's and the
ECO's of trial-17 equal those of trial-12, and all three of trial-17 are in
its history at commit a656bd2; the derivative's of trial-16 are in its history at commit
492ee28, those of trial-15 at commit a247d53 and those of trial-14 at
commit 55d2664. Those of trial-09 are in its history at commit 2f96346,
and those of trial-05 and trial-06 at commit f5925e1.
