trial-07: clock tree trials for release 1.1
============================================

Layouts built from the placed design of the release 1.0 netlist, from the
clock tree stage on, in scratch folders, with the clock tree script at
intermediate states that were not committed. The last state of each kind is
committed: ``flow/cts_star.tcl`` for the star and ``flow/cts.tcl`` for the
builder's tree. Figures are from the project's clock report
(``make clock-report``) on the routed, extracted layouts, at ss_100C_1v60
unless a corner is named. No sign-off was run on these layouts.

Star from a hub
---------------

The first aim was a tree designed from the floorplan in place of the
builder's own: a root buffer above the clock pin, a hub at the foot of the
band with one branch to each gate, the mux and each group of free
registers, and the builder adding only the levels below each root. Three
structures were tried:

- One tree per gate and per column of free registers. Before routing the
  registers spread over 0.65 ns, set by the depth of the trees: three to
  four levels below the gates, one below a group of 60 registers.
- Uniform taps below the gates and districts for the free registers, so
  that every register sat five cells below the pin. The gates could not
  drive six to fifteen taps each, and before routing the spread grew past
  1.5 ns, so this was not routed.
- One tree per gate and per group of neighbouring free registers, with the
  feeds of the early trees sized down for balance (``flow/cts_star.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (trial-06)
     - star A
     - star B
   * - clk mean arrival, func
     - 4.265 ns
     - 2.695 ns
     - 2.746 ns
   * - register skew
     - 0.228 ns
     - 0.706 ns
     - 0.782 ns
   * - port-register skew, both modes
     - 0.129 ns
     - 0.473 ns
     - 0.513 ns
   * - hold cells
     - 2,554
     - 903
     - 563
   * - worst setup, func
     - +1.376 ns
     - +0.870 ns
     - +1.620 ns

Star A is the third structure before the scan order and the hold repair
changed, star B adds both. Both were routed without the hook that keeps the
trunk nets on met4 and met5, so their long branches ran partly on met3.
With the hook the trunk rule failed: after ten rounds of trunk repair one
to fourteen nets were still short of it, depending on where the gates and
branch buffers stood, and routing the trunk nets first changed nothing.

The skew comes from the depth of the trees. The gated trees hold 378 to
1,231 registers and need three to four levels, the groups of free registers
at the row ends about 60 and one. Sizing the feeds of the early trees down
(clkbuf_16 to 8, 4 and 2) made up at most 0.3 ns before the slew limit
stopped it, against 0.75 ns of difference. The star was therefore not
released. The next step is to give the small groups their share of the
depth on purpose, from later points of a spine along the band rather than
from the hub, with the long trunk on met5 and short met4 drops.

Builder's tree without the SRAMs
--------------------------------

With the builder's tree from the pin, release 1.0 balanced the SRAM clock
pins at the row ends with the registers, and padded every other branch to
their depth. The SRAM pins were taken off the clock net while the builder
worked and given a tree of their own, early.

.. list-table::
   :header-rows: 1

   * - figure
     - B1
     - B2
     - B3
     - B4
     - B5
   * - change
     - SRAMs off the tree, one SRAM root
     - B1, builder's root at the pin
     - B2, SRAM tree with branches and relays
     - B3, trunk wire values of the extraction
     - B3, second drivers on heavy nets
   * - clk mean arrival, func
     - 3.594 ns
     - 3.354 ns
     - 3.356 ns
     - 4.343 ns
     - 3.243 ns
   * - register skew
     - 0.351 ns
     - 0.356 ns
     - 0.327 ns
     - 0.389 ns
     - 0.369 ns
   * - port-register skew, both modes
     - 0.220 ns
     - 0.209 ns
     - 0.215 ns
     - 0.258 ns
     - 0.230 ns
   * - hold cells
     - 823
     - 828
     - 818
     - not read
     - 480
   * - worst setup, func
     - +1.871 ns
     - not read
     - +1.897 ns
     - not read
     - +1.826 ns

B1 drove all ten SRAM taps from one root, whose net broke the clock slew
limit (1.275 ns at a tap's input), and B2 left the root's net short of the
trunk rule. B3 had one clock slew over the limit (0.501 ns) at the far end
of the first net below the traceback gate, estimated at 0.22 pF and
extracted at 0.30 pF. B4 set the wire values of met4 and met5 to those of
the extracted trunk nets before the builder ran (0.14 fF/um, and 0.18 fF/um
in a second try that gave 4.168 ns and 0.553 ns), and came out later and
wider both times, with a slew fault still there in the second. B5 gave
each clock net above the leaves estimated over 0.18 pF a second driver for
half of its loads, which cleared that fault, and its hold cells fell from
818 to 480; the cause of that fall was not traced.
Its ring_clk root, left at the foot of the band, then drove the wire up
the channel from the pin's outside driver at 0.432 ns of slew. The tree of
the sign-off run trial-08 is B5 with the ring_clk root moved down to its
pin as well, and release 1.1 (run trial-09) adds power recovery on global
routes.
Leaf distances of 600, 700, 1000 and 1200 um gave 4.09, 3.98, 3.51 and
4.03 ns of mean arrival before routing, against 3.04 ns at 800 um, so
800 um was kept.

In B3 the registers of the input unit at the west end arrive 0.21 ns
before the mean, and in B5 the capture registers of the points buffers
0.23 ns before it. The builder had the whole tree within 28 to 35 ps
before routing, so the spread comes from the routed wires of the long
branches.

Not checked: the sign-off, DRC and LVS on any of these layouts, and the
timing of the SRAM paths of the star with its early SRAM clocks.
