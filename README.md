# tcm_decoder

`tcm_decoder` is the 4D trellis-coded modulation decoder of the 24-port VDSL2
line card. It decodes the 16-state 4D trellis code of the upstream data of all
24 ports, one 4D step per cycle, with a branch-metric, state-metric, compare
and traceback unit, three received-point buffers, two survivor memories and
two output memories. It is one flat block on sky130hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, closed at 78 MHz at the aged slow
corner.

![Clock tree of the compact derivative of release 1.8 with its macros named, run trial-23 (the same picture in run trial-24)](runs/trial-23-compact-clock.png)

## Release 1.8

Release 1.8 brings the derivative's clock tree within the constraints'
clock-path slew limit of 0.40 ns at ss_100C_1v60. The RTL, the
constraints and every sign-off check and limit are those of release 1.7.
The flow:

- in the derivative alone (`clock_root_relay` in `flow/settings.tcl`),
  has the `clk` root at the foot of the clock channel drive only a relay
  at the foot of the band, which takes the root's loads; the rule on
  heavy clock nets then splits the relay's net beside it;
- in the routed repair, moves a leaf buffer of more than one register
  whose registers read more than the leaf slew limit of 0.23 ns at ss
  halfway toward them, and routes its nets again. It moves three leaves
  of the derivative and none of the base;
- fails `make final-timing` (and `make compact-final-timing`) where any
  pin is over its slew limit, in either mode at any corner. The sign-off
  on this machine holds cell and SRAM pins to their views' limits but does
  not hold clock pins to the clock-path limit, so this check stands in
  for it. `make final-timing-damaged`, in `make final` of all three
  configurations, shows it failing on an extraction whose `clk` root net
  has four times its capacitance.

Release 1.8 is commit f5e17db (run trial-24), whose flow is that of
5a156a8. In a clean clone of it, `make signoff` rebuilt the base, the
ECO and the derivative from the RTL to GDS and gave **SIGNOFF PASS** on
all three (29, 30 and 29 checks passed), and every project script passed.
The base and the ECO are release 1.7's: the rule on far leaves moves no
leaf of the base, whose routed design, sign-off figures and drop are
those of release 1.7. `make release` and the hand-off views were not run on this commit. No script or patch of an ECO became
unused.

| figure | compact 1.4 | compact 1.7 | compact 1.8 | target |
|---|---|---|---|---|
| clk mean arrival at ss | 3.072 ns | 2.837 ns | 3.042 ns | at most 3.2 ns |
| register skew at ss | 0.256 ns | 0.246 ns | 0.192 ns | at most 0.15 ns, missed |
| port-register skew at ss, both modes | 0.158 ns | 0.129 ns | 0.111 ns | at most 0.10 ns, missed |
| power, sustained workload | 102.44 mW (102.442) | 102.44 mW (102.438) | 102.49 mW (102.494) | at most 101.5 mW, missed |
| hold cells | 62 | 33 | 36 | at most 1,000 |
| cell area | 308,045 um2 | 305,926 um2 | 306,293 um2 | at most 310,759 um2 |
| worst setup at ss, sign-off | +0.256 ns | +0.211 ns | +0.214 ns | met |
| worst hold at ff, sign-off | +0.031 ns | +0.033 ns | +0.032 ns | met |
| registers' clock slew at tt | 146.6 ps | 149.5 ps | 145.1 ps | at most 150 ps |
| worst clock-path slew at ss, flow | 0.576 ns | 0.482 ns | 0.364 ns | at most 0.40 ns |
| static IR drop fed from the strap ends | 0.306% | 0.310% | 0.300% (5.238 and 5.396 mV) | 3% per rail |
| trunk on met4/met5 at twice the width | 100.000% | 100.000% | 100.000% | 100% |

The derivative's figures of release 1.8 are from the sign-off record
and the clock report of run trial-24; its routed design is
byte-identical to that of trial 23d of run trial-23. Its slowest
clock-path pin at ss is `clkbuf_leaf_0_clk/A`, on the second half of the
relay's net.

Open, each in `signoff/pending` with its figure, cause and attempts:

- Every configuration misses the targets of release 1.1 for register
  skew (0.197 ns in the base and the ECO, 0.192 ns in the
  derivative), port-register skew (0.117, 0.118 and 0.111 ns) and
  power (102.02, 102.03 and 102.49 mW against 101.5 mW).
- The derivative's power is 0.056 mW over release 1.7's 102.438 mW and
  0.052 mW over release 1.4's 102.442 mW, the figures at which its miss
  was listed; with the relay its tree takes 7.854 mW against 7.827 mW.
  Smaller SRAM clock taps saved up to 0.2 mW but broke the trunk rule or,
  held to it, the antenna rule on the long nets into them (run record of
  trial-24).
- `make release` and the hand-off views of release 1.8 have not been
  run; the derivative's hand-off views are release 1.7's.

## Release 1.7

Release 1.7 builds the clock trees of release 1.5's netlist again. The
trees that release 1.5 built for its mended netlist came out later and
more skewed than release 1.4's in all three configurations, and the
derivative missed the 3.2 ns mean arrival that it had met. The RTL with
the snapshot mend, the constraints and every sign-off check and limit are
those of release 1.5. The flow now:

- builds every level above the leaves of clkbuf_16, and names the leaf
  size of each outline, 24 registers in the base and 23 in the
  derivative: the builder's depth jumps by a level from one leaf size to
  the next, and these sizes gave the earliest trees at the tree stage
  (`make tree-scan`);
- reads estimates that foretell the slow corner's extraction from the
  tree on, so that the split of heavy clock nets, the repairs and the
  routed balance see the wires that routing gives; a net above the
  leaves gets a second driver over 0.14 pF in the base and 0.18 pF in
  the derivative;
- lets the routed balance step slow early leaves up to 3.17 ns of mean
  arrival (3.12 ns before, which a tree that starts over it could not
  use), and holds the leaves that it resizes to 0.22 ns of slew at ss,
  since at 0.23 ns a derivative leaf read 150.9 ps at tt;
- in the derivative alone, lets the balance step's power pass take
  buffers above the leaves from clkbuf_16 to clkbuf_8 as well as leaves,
  where no register's clock slew goes over both 0.22 ns and what it was
  (`clock_trunk_downsize` in `flow/settings.tcl`). In the base the same
  pass left 0.288 ns of register skew.

The run records of trial-20 and trial-22 give the causes and the trials.
No script or patch of an ECO became unused: the `ring_out` ECO of release
1.2 is built as before.

Release 1.7 is commit 932e40b (run trial-22). In a clean clone of it,
`make signoff` rebuilt the base, the ECO and the derivative from the RTL
to GDS and gave **SIGNOFF PASS** on all three, and every project script
passed. `make release` in the same checkout passed all three against the
record, and `make
eco-handoff` and `make compact-handoff` wrote the hand-off views there,
whose figures the integration notes give. Commits after 932e40b change
only documents, records, the pending rows and one comment in
`flow/settings.tcl`. Release 1.6 (commit 08a5e62, run trial-21) had the
same trees without the derivative's pass above the leaves; its base and
ECO are release 1.7's, with the same recorded sign-off figures, and
`make release` was never run on it.

| figure | base 1.4 | base 1.5 | base 1.7 | ECO 1.4 | ECO 1.7 | compact 1.4 | compact 1.5 | compact 1.7 | target |
|---|---|---|---|---|---|---|---|---|---|
| clk mean arrival at ss | 3.222 ns | 3.456 ns | 3.146 ns | 3.224 ns | 3.146 ns | 3.072 ns | 3.320 ns | 2.837 ns | at most 3.2 ns, met by all three |
| register skew at ss | 0.282 ns | 0.421 ns | 0.197 ns | 0.282 ns | 0.197 ns | 0.256 ns | 0.451 ns | 0.246 ns | at most 0.15 ns, missed |
| port-register skew at ss, both modes | 0.181 ns | 0.246 ns | 0.117 ns | 0.180 ns | 0.118 ns | 0.158 ns | 0.264 ns | 0.129 ns | at most 0.10 ns, missed |
| power, sustained workload | 102.11 mW | 102.15 mW | 102.02 mW | 102.11 mW | 102.03 mW | 102.44 mW | 102.34 mW | 102.44 mW (102.438) | at most 101.5 mW, missed |
| hold cells | 468 | 43 | 54 | 468 | 54 | 62 | 25 | 33 | at most 1,000 |
| cell area | 306,544 um2 | 303,185 um2 | 302,170 um2 | 306,544 um2 | 302,170 um2 | 308,045 um2 | 306,755 um2 | 305,926 um2 | at most 310,703 um2 (derivative 310,759) |
| worst setup at ss, sign-off | +0.324 ns | +0.497 ns | +0.111 ns | +0.323 ns | +0.111 ns | +0.256 ns | +0.308 ns | +0.211 ns | met |
| worst hold at ff, sign-off | +0.092 ns | +0.033 ns | +0.031 ns | +0.092 ns | +0.031 ns | +0.031 ns | +0.031 ns | +0.033 ns | met |
| registers' clock slew at tt | 139.8 ps | 145.2 ps | 141.0 ps | 140.9 ps | 141.0 ps | 146.6 ps | 142.9 ps | 149.5 ps | at most 150 ps |
| static IR drop fed from the strap ends | 0.314% | 0.287% | 0.323% (5.026 and 5.819 mV) | 0.314% | 0.323% (5.026 and 5.819 mV) | 0.306% | 0.304% | 0.310% (5.217 and 5.586 mV) | 3% per rail |
| trunk on met4/met5 at twice the width | 100% | 100.000% | 100.000% | 100% | 100.000% | 100.000% | 100.000% | 100.000% | 100% |

The ECO's and the derivative's columns of release 1.4 are from the run
records of trial-17 and, for the ECO, which release 1.4 took from release
1.2, trial-12. Release 1.4's power is given to two decimals in its
records, so the derivative's 102.438 mW is at that figure, not below it.

The skews in the table are the clock report's, which leaves out the
falling-edge register that launches `ring_out` in the ECO. The sign-off
counts it: the ECO's worst port-register skew of `shift` at ss is
0.204 ns at `spare_d3_sdfrtn/CLK_N`, against 0.223 ns at the same pin in
release 1.2's ECO, which release 1.4 kept (run records of trial-22 and
trial-12), and its register skew by the sign-off is 0.292 ns, a figure
that the run record of release 1.2's ECO does not give.

Met: every configuration is at or below release 1.4 on clk mean
arrival, register skew, port-register skew and power, and all three
meet the 3.2 ns mean arrival target of release 1.1. The derivative
meets them with little to spare: its power is at release 1.4's
102.44 mW, its register skew 10 ps under release 1.4's 0.256 ns, and
its registers' clock slew at tt 0.5 ps under the sign-off's 150 ps.

Open, each in `signoff/pending` with its figure, cause and attempts:

- Every configuration misses the targets of release 1.1 for register
  skew (0.197 ns in the base and the ECO, 0.246 ns in the derivative),
  port-register skew (0.117, 0.118 and 0.129 ns) and power (102.02,
  102.03 and 102.44 mW against 101.5 mW).
- At ss one of the derivative's clock nets is over the constraints'
  clock-path slew limit of 0.40 ns (0.482 ns on the second half of the
  `clk` root net, at 4 pins), which the sign-off's timer does not hold
  it to: a row that begins with 'tool:', tried again on this layout, with
  `make compact-final-timing` standing in.

## Release 1.5

Release 1.5 mends the counter
snapshot at a core reset: a reset that fell on the `clk` edge at which the
core loads the counter hold register could leave that register partly
cleared, and since the reset also cleared the acknowledge, the ring took
that word and every capture returned it until the core's next exchange.
The acknowledge is now a two-bit code that the reset clears to a value
that answers no request, set one cycle after the load (`rtl/tcm_ring.sv`,
interface specification, section Resets, and plan, section Clocks, resets
and modes). `make snapshot-race` shows the race on the ring alone and must
pass, and `make snapshot-race-unmended` runs the same test on a copy of the
ring from before the mend and must fail on a mixed capture. Both run in
`make test`.

The base, the ECO and the derivative are built from the mended RTL, so
all three were laid out again. The new netlist moved the tree builder's
choices, and the flow now gives it leaves of at most 20 registers and the
clock mux at its largest size, repairs the base on its routed wires and
holds its trunk as the derivative's, buffers inputs that reach registers
bare, and repairs `test_mode`'s buffer tree. The ECO script handles a
shared buffer on `ring_out`'s bit 0 and inverters on a scan input, and
takes `test_mode` and `scan_en` for its spare gates from the nearest net
of their buffer trees. The run record of trial-18 gives the causes and
the trials.

Release 1.5 is commit df09bd9 (run trial-19). In a clean clone of it,
`make signoff` rebuilt the base, the ECO and the derivative from the RTL
to GDS and gave **SIGNOFF PASS** on all three, and every project script
passed. `make release` in the same checkout passed all three against the
record, and `make eco-handoff` and `make compact-handoff` wrote the
hand-off views there, whose figures the integration notes give. Commits
after df09bd9 change only documents, records and the pending rows. The base's figures equal those of its sign-off at
3426d03 in run trial-18, and the derivative's layout draws the same
picture as trial-18's.

| figure | base 1.2 (trial-17) | base 1.5 | ECO 1.5 | compact 1.4 (trial-17) | compact 1.5 | target |
|---|---|---|---|---|---|---|
| clk mean arrival at ss | 3.222 ns | 3.456 ns | 3.457 ns | 3.072 ns | 3.320 ns | at most 3.2 ns, missed by all three |
| register skew at ss | 0.282 ns | 0.421 ns | 0.421 ns | 0.256 ns | 0.451 ns | at most 0.15 ns, missed |
| port-register skew at ss, both modes | 0.181 ns | 0.246 ns | 0.245 ns | 0.158 ns | 0.264 ns | at most 0.10 ns, missed |
| hold cells | 468 | 43 | 43 | 62 | 25 | at most 1,000 |
| cell area | 306,544 um2 | 303,185 um2 | 303,185 um2 | 308,045 um2 | 306,755 um2 | at most 310,703 um2 (derivative 310,759) |
| power, sustained workload | 102.11 mW | 102.15 mW | 102.15 mW | 102.44 mW | 102.34 mW | at most 101.5 mW, missed |
| worst setup at ss, sign-off | +0.324 ns | +0.497 ns | +0.497 ns | +0.256 ns in shift, +0.547 ns in func | +0.308 ns in func, +2.381 ns in shift | met |
| worst hold at ff, sign-off | +0.092 ns | +0.033 ns | +0.033 ns | +0.031 ns | +0.031 ns | met |
| registers' clock slew at tt | 139.8 ps | 145.2 ps | 145.2 ps | 146.6 ps | 142.9 ps | at most 150 ps |
| clock-path slew at ss, flow | no pin over | no pin over (+0.015 ns, a data pin) | no pin over | 0.576 ns | 0.45 ns | at most 0.40 ns, missed by the derivative |
| static IR drop fed from the strap ends | 0.314% | 0.287% (4.997 and 5.164 mV) | 0.287% (4.997 and 5.164 mV) | 0.306% | 0.304% (5.191 and 5.467 mV) | 3% per rail |
| trunk on met4/met5 at twice the width | 100% | 100.000% | 100.000% | 100.000% | 100.000% | 100% |
| spares, share of placed cells | 1.81% | 1.80% | 1.72% of the routed cells | 1.80% | 1.80% | 1 to 2% |
| worst register to a spare register | 217.1 um | 212.2 um | 212.2 um | 198.3 um | 202.6 um | at most 250 um |
| earliest `ring_out` change at ff, high 45 ns | 1.363 ns | 1.284 ns | 46.563 ns | 46.517 ns | 46.515 ns | at least 40 ns |
| latest `ring_out` change at ss, high 55 ns | rising-edge launch | rising-edge launch | 1.261 ns of slack | 1.776 ns of slack | 1.539 ns of slack | within the 40 ns budget |

Closed: the counter snapshot at a core reset, with every sign-off check
of the three configurations.

Open, each in `signoff/pending` with its figure, cause and attempts:

- Every configuration misses the targets of release 1.1 for mean clock
  arrival, register skew, port-register skew and power, and the
  derivative now misses the mean arrival too (3.320 ns against 3.2 ns),
  which it met in release 1.4. The snapshot fix changed synthesis well
  beyond the ring, and the tree builder built deeper trees for the new
  netlist. Of the leaf sizes tried on the base (16, 20, 24 and the
  builder's own), 20 gave the least skew of the shallow trees, and in the
  derivative it was the only size tried that kept the ring registers
  within the sign-off's clock slew limit at tt.
- At ss three of the derivative's clock nets are over the constraints'
  clock-path slew limit of 0.40 ns (0.45 ns below the clock gate of the
  counter hold register, 0.42 ns at the root of the ring segment's clock
  and 0.41 ns in the `clk` tree), which the sign-off's timer does not
  hold them to: a row that begins with 'tool:', tried again on this
  layout, with `make compact-final-timing` standing in.

## Release 1.4

Release 1.4 is commit dca253b (run trial-17). It closes the trunk rule of
`tcm_decoder_compact`: every clock net above the leaves now runs on met4
and met5 at twice the least width (100.000% in `make compact-check-trunk`,
against 99.681% with 11 pieces short in release 1.3). In a clean clone of
dca253b, `make signoff` rebuilt the base, the ECO and the derivative to
GDS and gave **SIGNOFF PASS** on all three, and every project script
passed, the derivative's trunk check last; `make release` in the same
checkout passed all three against the record, and `make compact-handoff`
wrote the derivative's views and read the abstract back. The base's and
the ECO's routed and final DEFs are byte-identical to those of release 1.2
(65a1450, built again in the same run).

What changed, for the derivative alone (`OUTLINE=compact`):

- The trunk is held: once a trunk net is routed within the rule, its
  wires are FIXED while the flow routes and repairs the rest, and each
  trunk repair round routes only the nets still short, with the held
  trunk nets beside a piece that stays short (`flow/route_steps.tcl`).
  In release 1.3 the route stage had ended with one piece short, and the
  routed balance step's rerouting moved four trunk nets that it had not
  touched, which the router tapered; the tree and the outline are as
  before. Three attempts are on record: the hold (kept), the tree's
  buffers kept out of the channel's foot (four pieces left) and a wider
  spacing for the trunk (27 pieces).
- The cell-area goal of 310,759 um2 is back among the derivative's
  sign-off goals; it has 308,045 um2.
- The flow's corner and clock reports read the parasitics before the
  constraints, so that the register that the port budgets refer to is
  chosen on the extracted wires; their port-path slacks remain estimates
  of the sign-off's (run trial-17).

| figure | base 1.2 (trial-17) | ECO 1.2 (trial-17) | compact 1.3 (trial-16) | compact 1.4 (trial-17) | target |
|---|---|---|---|---|---|
| clk mean arrival at ss | 3.222 ns | 3.224 ns | 3.106 ns | 3.072 ns | at most 3.2 ns |
| register skew at ss | 0.282 ns | 0.282 ns | 0.246 ns | 0.256 ns | at most 0.15 ns, missed |
| port-register skew at ss, both modes | 0.181 ns | 0.180 ns | 0.129 ns | 0.158 ns | at most 0.10 ns, missed |
| hold cells | 468 | 468 | 308 | 62 | at most 1,000 |
| cell area | 306,544 um2 | 306,544 um2 | 310,105 um2 | 308,045 um2 | at most 310,703 um2 (derivative 310,759) |
| power, sustained workload | 102.11 mW | 102.11 mW | 102.40 mW | 102.44 mW | at most 101.5 mW, missed |
| worst setup at ss, sign-off | +0.324 ns | +0.323 ns | +0.266 ns | +0.256 ns in shift, +0.547 ns in func | met |
| worst hold at ff, sign-off | +0.092 ns | +0.092 ns | +0.031 ns | +0.031 ns | met |
| registers' clock slew at tt | 139.8 ps | 140.9 ps | 147.33 ps | 146.6 ps | at most 150 ps |
| clock-path slew at ss, flow | no pin over | no pin over | 0.650 ns | 0.576 ns | at most 0.40 ns, missed by the derivative |
| static IR drop fed from the strap ends | 0.314% | 0.314% | 0.306% | 0.306% (5.508 and 5.448 mV) | 3% per rail |
| trunk on met4/met5 at twice the width | 100% | 100% | 99.681%, 11 pieces short | 100.000% | 100% |
| spares, share of placed cells | 1.81% | 1.69% of the routed cells | 1.80% at placement | 1.80% at placement | 1 to 2% |
| worst register to a spare register | 217.1 um | 217.1 um | 198.3 um | 198.3 um | at most 250 um |
| earliest `ring_out` change at ff, high 45 ns | 1.363 ns | 46.710 ns | 46.507 ns | 46.517 ns | at least 40 ns |
| latest `ring_out` change at ss, high 55 ns | rising-edge launch | 0.399 ns of slack | 1.740 ns of slack | 1.776 ns of slack | within the 40 ns budget |

Closed: the derivative's trunk rule and its cell-area goal, with every
sign-off check of the three configurations.

Open, each in `signoff/pending` with its figure, cause and attempts:

- The derivative's register skew (0.256 ns), port-register skew (0.158
  ns) and power (102.44 mW) miss the targets of release 1.1, as the
  base's do. The trunk hold routes the trunk differently from release
  1.3: against release 1.3 the register skew rose by 10 ps, the
  port-register skew by 29 ps and the power by 0.04 mW, with 246 fewer
  hold cells and 2,060 um2 less cell area.
- At ss the derivative's three root clock nets are over the constraints'
  clock-path slew limit of 0.40 ns (0.576 ns at the loads of the root
  split), where the base has none. The sign-off's timer does not hold
  these pins to that limit and passes them: this row begins with
  'tool:', and `make compact-final-timing`, which reads the slew slack
  of each mode and corner, stands in for it. A second driver on each
  such net, tried on the routed tree, left one pin over and took the
  register skew to 0.334 ns (run trial-17), so it was not kept.
- End-of-life margins, read in run trial-17 and not moved by the trunk
  work: the registers' clock slew at tt (146.6 ps against 150 ps) is set
  by the leaf slew limit of 0.23 ns at ss that the balance step keeps
  when it takes a leaf buffer down for power; the shift setup (+0.256
  ns) is the half-cycle path from `scan_in[3]`, 2 mm away on the south
  edge, into the falling-edge `ring_out` register, which stands halfway
  up the clock channel toward its leaf buffer.

## Release 1.3

Release 1.3 adds `tcm_decoder_compact`, a derivative for the cost-reduced
line card: the design of release 1.2 with its ring output change
synthesized in, in a 2:1 outline of 3417.80 x 1710.88 um (5.847 mm2, 11.9%
less than the base), with two rows of four SRAMs and the two output
memories turned by 90 degrees into a column at the east edge. Its netlist
comes from the patched copy of the sources (`make eco-copy`), its layout
from the base's scripts with the compact arrangement (`OUTLINE=compact`),
and its configuration is `signoff/tcm_decoder_compact.toml`. The base and
the ECO of release 1.2 stay on main and build byte for byte as before.

Release 1.3 is commit 995466e. In run trial-16, `make signoff` in a clean
clone of 995466e rebuilt the base and the ECO, whose routed and final DEFs
are byte-identical to those of release 1.2 (65a1450, built again in run
trial-15), and gave **SIGNOFF PASS** on both and on the derivative; `make
signoff` then ended, as it must, on the derivative's trunk check, which
fails as listed below. `make release` in the same checkout passed all
three against the record. `make compact-handoff` wrote the derivative's
hand-off views and read the abstract back against its pins. Run trial-15
had released the derivative at 8bb3316 with its routed clock tree
balanced, hold repaired only on its routed wires and a narrower slew
margin, which took its register skew from 1.200 to 0.274 ns and its hold
cells from 910 to 307. The commits since then take leaf clock buffers
down from clkbuf_16 to clkbuf_8 within the tree's slew limit, with the
wires of their inputs kept, which took the derivative's power from
102.69 to 102.40 mW and its register skew to 0.246 ns.

| figure | base 1.2 (trial-12) | ECO 1.2 (trial-12) | compact 1.3 (trial-16) | target |
|---|---|---|---|---|
| die | 3641.82 x 1822.40 um | same | 3417.80 x 1710.88 um | at most 5,880,000 um2 for the derivative |
| utilization at the floorplan | 47.89% | same | 54.53% | 48% and 54.5% |
| clk mean arrival at ss | 3.222 ns | 3.224 ns | 3.106 ns | at most 3.2 ns |
| register skew at ss | 0.282 ns | 0.282 ns | 0.246 ns | at most 0.15 ns, missed |
| port-register skew at ss, both modes | 0.181 ns | 0.180 ns | 0.129 ns | at most 0.10 ns, missed |
| hold cells | 468 | 468 | 308 | at most 1,000 |
| cell area | 306,544 um2 | 306,544 um2 | 310,105 um2 | at most 310,703 um2 (derivative 310,759) |
| power, sustained workload | 102.11 mW | 102.11 mW | 102.40 mW | at most 101.5 mW, missed |
| worst setup at ss, sign-off | +0.324 ns | +0.323 ns | +0.266 ns in shift, +0.547 ns in func | met |
| worst hold at ff, sign-off | +0.092 ns | +0.092 ns | +0.031 ns | met |
| static IR drop fed from the strap ends | 0.314% | 0.314% | 0.306% (5.502 and 5.442 mV) | 3% per rail |
| trunk on met4/met5 at twice the width | 100% | 100% | 99.681%, 11 pieces short | 100%, missed by the derivative |
| spares, share of placed cells | 1.81% | 1.69% of the routed cells | 1.80% at placement | 1 to 2% |
| worst register to a spare register | 217.1 um | 217.1 um | 198.3 um | at most 250 um |
| earliest `ring_out` change at ff, high 45 ns | 1.363 ns | 46.710 ns | 46.507 ns | at least 40 ns |
| latest `ring_out` change at ss, high 55 ns | rising-edge launch | 0.399 ns of slack | 1.740 ns of slack | within the 40 ns budget |

The derivative's misses stand in `signoff/pending` with their figures,
causes and attempts: the register and port-register skew (the ring reset's
synchronizer and the received-point capture registers come up to 0.13 ns
before the mean in `shift`), the power (the clock tree's cells take 0.30
mW more than the base's; smaller leaf buffers beyond the tree's slew limit
took the power to 101.80 mW but broke the sign-off's clock slew limit at
tt, and a power recovery on the routed wires gained 0.04 mW, run
trial-16) and the trunk rule (11 pieces in the middle of the band, on
met2 and met3 or at the least width; the trunk repair rounds of trial-13
did not converge, run record of trial-13). Its setup at sign-off has less
to spare than the base's: +0.266 ns in `shift` on the half-cycle path
from `scan_in[3]` into the falling-edge `ring_out` register, +0.547 ns
in `func`. The registers' clock slew at tt is 147.33 ps against the
sign-off's 150 ps. The plan derives the outline in its section "Compact
derivative", and the integration notes give its pins, macros, supply,
clocks and spare clusters.

## Release 1.2

Release 1.2 has two parts, both at commit 65a1450. The base is release 1.1 with 43 clusters
of spare cells in its base layers. The ECO is a metal-only change on the
base's routed database that launches `ring_out` from the falling edge of
`ring_clk`, with its RTL, bench and constraint changes as patches in
`eco/`. In run trial-12, `make signoff` in a clean checkout of 65a1450 gave
**SIGNOFF PASS** on both `signoff/tcm_decoder.toml` (the base) and
`signoff/tcm_decoder_eco.toml` (the ECO, with its `[frozen]` table), with
the project's own checks passing on both, and recorded both in
`runs/signoff.csv`; the release runs `signoff run ... --release` then
passed on both in the same checkout. Commit 3baa75a only takes `--record`
out of `make release`, which the command refuses with `--release`. The
hand-off views come from the ECO's database (`make eco-handoff`). Release
1.1 stays at commit 2f96346 (run trial-09) and release 1.0 at commit
e0ea419 (run trial-06), and each builds from its commit.

Changed from release 1.1:

- Spare cells: 43 clusters of 12 cells (516 cells, 1.81% of the placed
  cells), an 11 x 3 grid over the band, six over the densest logic and one
  in front of each pin group. They go into free sites after legalization,
  with every input tied and their outputs open. The floorplan and scan
  check measures them, and the scan stitch and chain check leave idle spares
  out.
- A second power recovery on routed wires keeps the cell area to its goal,
  now 310,703 um2 with the spares.
- `ring_out` changes on the falling edge of `ring_clk` in functional mode,
  through a spare sdfrtn whose reset is the ring reset ORed with
  `test_mode` (a spare or2), bypassed in test mode by a spare mux2. The
  register heads scan chain 2. `ring_clk` must be high for 45 to 55 ns of
  its period, and `ring_in` has a maximum input delay of 60 ns.

| figure | release 1.1 (trial-09) | base 1.2 (trial-12) | ECO 1.2 (trial-12) | target |
|---|---|---|---|---|
| clk mean arrival at ss | 3.226 ns | 3.222 ns | 3.224 ns | at most 3.2 ns, missed |
| register skew at ss | 0.372 ns | 0.282 ns | 0.282 ns | at most 0.15 ns, missed |
| port-register skew at ss | 0.213 ns | 0.181 ns | 0.180 ns | at most 0.10 ns, missed |
| hold cells | 472 | 468 | 468 | at most 1,000 |
| cell area, spares included | 303,974 um2 | 306,544 um2 | 306,544 um2 | at most 310,703 um2 |
| power, sustained workload | 102.2 mW | 102.11 mW | 102.11 mW | at most 101.5 mW, missed |
| worst setup at ss, sign-off | +0.389 ns | +0.324 ns | +0.323 ns | reported |
| worst hold at ff, sign-off | +0.090 ns | +0.092 ns | +0.092 ns | met |
| static IR drop fed from the strap ends | 0.29% (5.18 mV per rail) | 0.314% (5.162 and 5.655 mV) | 0.314% (5.163 and 5.655 mV) | 3% per rail |
| trunk on met4/met5 at twice the width | 100% | 100% | 100% | 100% |
| spares, share of placed cells | none | 1.81% at placement | 1.69% of the routed cells | 1 to 2% |
| worst register to a spare register | none | 217.1 um | 217.1 um | at most 250 um |
| cells added and moved by the ECO | | | 0 and 0, 11 nets rerouted | none |
| earliest `ring_out` change at ff, high 45 ns | not measured | 1.363 ns | 46.710 ns | at least 40 ns |
| latest `ring_out` change at ss, high 55 ns | not measured | 4.782 ns, rising-edge launch | 61.239 ns from the pin, 0.399 ns inside the budget | within 40 ns output budget |

The missed targets of release 1.1 stand in `signoff/pending` with their
best figures and causes. The run records of trial-10 (the spares), trial-11
(the ECO) and trial-12 (the release) give the detail, and the integration
notes (`doc/integration.rst`) give the outline, pins, supply, clocks, the
timing of the ring ports, resets, test, the spare clusters and every
hand-off view.

Closed: every sign-off check of both configurations, both modes at all
three corners, the RTL check and equivalence of the ECO against the patched
RTL, the frozen ports, pins, pin order, outline and base layers of the ECO,
DRC and LVS with the SRAMs as black boxes, the die-area and cell-area goals.

Open, each written up in the run records and the integration notes:

- The mean clock arrival (22 ps over), the register skew and the
  port-register skew miss the targets of release 1.1, and the power misses
  its target. A star tree from a hub, which reached 2.7 ns, is in
  `flow/cts_star.tcl` and does not yet route within the trunk rule.
- The sign-off's structure check reports no spare cell, and an `[[allow]]`
  entry for them fails as a name that matches no finding, so the spares are
  not listed there.
- In shift the falling-edge register takes `scan_en` half a cycle after the
  tester changes it; the worst shift setup slack of the ECO, +0.375 ns at
  ss in the flow's timing, is on that path.
- The latest `ring_out` change after the ECO has 0.399 ns of slack to its
  40 ns budget at ss: the register's bit passes four small inverters of
  the base's port buffer chain (run record of trial-11).
- `make release` does not record: the command refuses `--record` with
  `--release`, so the record comes from the two sign-off runs of `make
  signoff`, which the release runs compare with.
- Mutants 2, 15 and 92 survive. None changes an output; `make
  mutant-proofs` proves each at its unit, and two steps for 15 and 92 are
  argued, not proved, at the whole design.
- The SRAMs are black boxes in DRC and LVS, and their timing, power and the
  IR drop rest on their typical-only view, so those figures are estimates.
- The density rules of the DRC deck were not run.
- The trellis equations were derived from the code's parity-check
  polynomials and not compared with the standard's figures, which are not on
  this machine.

## Targets and results

Figures of the base of release 1.7 in run trial-21, whose sign-off
figures runs trial-22 and trial-24 recorded again from the commits of
releases 1.7 and 1.8; where the ECO differs, its figure follows. The
derivative's are in the table of release 1.8 above.

| target | required | measured | run |
|---|---|---|---|
| core clock, ss_100C_1v60 with aged derates, both modes | 12.82 ns | worst setup slack +0.111 ns (ECO +0.111 ns) | trial-21 |
| hold, every mode and corner | met | worst hold slack +0.031 ns (ff_n40C_1v95; ECO +0.031 ns) | trial-21 |
| throughput, sustained 24-port workload | 49.2 M steps/s or more | 71.26 M steps/s | trial-21, bench `+test=workload` |
| transitions at the slow corner | 0.75 ns data, 0.40 ns clock | no pin over (flow's timer, +0.012 ns) | trial-21 |
| clock pin slew at typical | 150 ps | 141.0 ps (ECO 141.0 ps) | trial-21 |
| static IR drop | 3% per rail | 0.15% on VDD (2.62 mV), 0.18% on VSS (3.25 mV) on the ECO, an estimate on the SRAM's typical-only view | trial-21 |
| clock wiring above the leaf level on met4/met5 at double width | 100% | 100.000% of 45,104 um, 1,053 pin stubs of 409 um set aside | trial-21 |
| utilization at the floorplan | 48% | 47.91% of the frozen core | trial-21 |
| outline | 2:1, fixed at RTL freeze, die area at most 6,636,853 um2 | die 3641.82 x 1822.40 um, core 3601.34 x 1800.64 um | trial-21 |
| placed cells | about 35,000 | 28,666 standard cells at placement and 29,628 routed, spares included, with 47,276 taps (23,359 synthesized) | trial-21 |
| RTL check, register by register | every register | 5,161 of 5,161 next states proved (ECO 5,162 of 5,162) | trial-21 |
| mutants caught | 87% overall, 70% in control logic | 93.3%, 95% | trial-21 |
| DRC, LVS, antennas | clean | 0, clean, 0 | trial-21 |

Run records, with the reports' lines and what was not checked, are in
`runs/`. The sign-off's recorded figures are in `runs/signoff.csv`.

## Using it

The test command, which CI runs:

    make test

It synthesizes, runs the layout flow through placement with the floorplan,
spare and scan check, proves the placed netlist equal to the RTL, checks the
constraint margins, simulates scan shift through every chain and the reset
state in four-state logic, runs the snapshot test at a core reset on the
ring and on its copy from before the mend, which must fail, proves the
three surviving mutants equal at their
units, runs the sign-off's function checks (lock, design, bench, coverage,
mutants) and its early checks on the placed design, and the lock, design and
bench checks of the ECO on its patched copy. Beside these, in a second lane,
it runs the derivative's flow through placement with its floorplan, spare
and scan check (also held to the base's 48%, which must fail), the
sign-off's early checks on its placed design, and the lock, design and bench
checks of its configuration. Each check that the project writes is also run
once on a damaged input, which must fail. In clean clones with an empty
HOME it took 18 minutes at 55d2664 with nothing else running, and 17 and
20 minutes at ecbaa10 and 745436e beside sign-off runs; on the machine of
runs trial-15 and trial-16 it took 8 minutes at 8bb3316 and 10 minutes at
995466e, each beside a sign-off run, and 9 minutes at dca253b in run
trial-17, beside the release build, 21 minutes at 3426d03 in run
trial-18, beside its sign-off run, 19 minutes at daa5f58 in run
trial-19, beside a release run, 16 minutes at 08a5e62 and at 21ae210
in run trial-21, beside its sign-off run, and 13 minutes at 932e40b in
run trial-22, beside its release run.

    make signoff

rebuilds the base from the RTL to GDS (`build/layout/final.gds`, with
`final.def` and the netlist `final.v`), times each mode and corner as the
sign-off does (`make final-timing`), measures the clock and hold figures
(`make clock-report`), runs the project's own checks on the routed design,
then the whole sign-off and the static drop with the straps fed from their
ends (`make ir-ends`). It then applies the ECO (`make eco`, on a copy of the
sources with the patches of `eco/` in `build/eco/src`), runs the same checks
and `make ring-out-timing` on the changed database, and the sign-off of
`signoff/tcm_decoder_eco.toml`. It took just under two hours on 12 cores in
run trial-12, of which the two sign-off runs took 47 and 53 minutes, and
69 minutes with the derivative in run trial-15, 89 minutes in run
trial-16 and 77 minutes in run trial-17, on other machines, and 158
minutes in run trial-19 and 139 minutes in run trial-21, each with
`LAYOUT_THREADS=12` and `SIGNOFF_CORES=10`, of which the three sign-off
runs took 44, 42 and 36 minutes and 36, 35 and 34 minutes. On the
machine of run trial-22 it took 82 minutes with `LAYOUT_THREADS=12` and
`SIGNOFF_CORES=12`, the three sign-off runs ending with their DRC after
22, 22 and 18 minutes, and `make release` 77 minutes after it. In run trial-24 it took 138 minutes with the same settings and the
derivative's layout built beside it, its three DRC runs taking 42, 39
and 33 minutes.

It then builds the derivative (`make compact-signoff`): its layout, the
same checks, `ring_out` timing, its sign-off and `make ir-ends`, with its
trunk check last.

    make release

runs the release bars on the three configurations after `make signoff`,
whose sign-off runs record their figures in `runs/signoff.csv`; each
release run compares its figures with that record.

    make compact-TARGET

runs any target of the flow on the derivative, in `build/compact` (for
example `compact-place`, `compact-check`, `compact-clock-report` or
`compact-handoff`, which writes its hand-off views to
`build/compact/handoff`).

    make eco-handoff

writes the hand-off views to `build/handoff/` from the routed database of
the ECO (`make handoff` writes those of the base): GDS, netlists with and
without supply pins, the constraints of both modes, the abstract LEF with
its pin and supply tables, a Liberty model, SPEF and clock report for each
of the three corners, the scan chain lengths and the ring register map. It
reads the LEF back and fails on a pin or supply strap that is not where the
interface specification puts it.

Other targets are `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`,
`drt`, `finish`, `gds`, `check`, `check-spares-damaged`, `check-trunk`,
`density`, `equiv`, `mutant-proofs`, `final-timing`, `final-timing-damaged`,
`clock-report`, `clock-picture`,
`spare-picture`, `ir-ends`, `eco-copy`, `eco-synth`, `eco-final`,
`eco-check` and `ring-out-timing-base`. `make cts CTS_SCRIPT=cts_star`
builds the star tree in place of the builder's. `make tree-scan
TREE_SCAN='NAME {OPTIONS} ...'` builds the clock tree of the placed design
once for each set of options and prints its mean arrival and spread on the
plain estimates and on the extraction forecast (`tools/tree_scan.tcl`).

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD,
KLayout, tclsh with tcllib, and python3. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which one runs each step
are described in `tools/README.rst`. Everything that names them is in
`tools/`.

## Documents

- `doc/plan.rst`: the specification, with the code, arithmetic, units,
  clocking, floorplan, sign-off and RTL freeze.
- `doc/interface.rst`: ports, protocols, the ring register map and resets.
- `doc/integration.rst`: the integration notes for the chip team.
- `doc/design_review.rst`: the review findings and what covers each.
- `eco/`: the RTL, bench and constraint patches of the ECO of release 1.2.
