trial-10: spare cells in the base of release 1.2
================================================

The base of release 1.2 is release 1.1 with 43 clusters of 12 spare cells
in its base layers. These runs decided where in the placement stage the
spares are made and what keeps the cell area to its goal. Every run used
12 threads from the same global placement and scan stitch as trial-09,
whose stages before detailed placement were byte-identical.

Where the spares go in
----------------------

The first build made the spares as fixed cells on the globally placed
design, right after the stitch, and legalized the logic around them. The
placement check passed (516 spares, 1.81% of the cells, worst register
213 um from a spare register), but the builder's tree came out half a
nanosecond slower than in trial-09 and stayed so after routing:

.. code-block:: text

   trial-09, no spares    cts: clk mean arrival: 2.973 ns slow, 1.166 ns fast
   spares, then legalized cts: clk mean arrival: 3.461 ns slow, 1.365 ns fast
   routed                 register skew 0.541 ns, mean arrival 3.871 ns

Two more runs found the cause:

- With the six clusters over the densest logic left out the tree came to
  3.599 ns, so it is not those clusters alone.
- With all the spares made and legalized around, then deleted again before
  the tree, it came to 3.493 ns. The spares themselves are no obstacle to
  the tree; the cells that legalization moved for them are. The builder's
  clustering follows the places of the sinks, and small moves of many
  sinks gave a different tree (249 buffers in place of 308).

The spares therefore go into free sites of the legalized design, with a
free site on each side, so that no cell of the logic moves for them. The
tree then came to 2.943 ns at the clock tree stage.

Cell area
---------

The base with spares in free sites then held 305,308 um2 of logic and
5,703 um2 of spares, 308 um2 over the goal of 310,703 um2. Stage by stage
against trial-09:

.. list-table::
   :header-rows: 1

   * - stage
     - trial-09 (um2)
     - this base, logic only (um2)
   * - placement
     - 288,218
     - 288,218
   * - clock tree
     - 296,518
     - 296,471
   * - global route
     - 303,235
     - 302,310
   * - detailed route
     - 303,974
     - 305,308

On global routes the repair took the power recovery back:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS 0.815, TNS 0.0, area +0.0%): it saved no area, or it cost slack.

Its setup repair before it had sized up 290 cells, where trial-09's sized up
1,954, so more cells stayed small. On the extracted wires after detailed
routing, the slew repair then found 868 slew violations at its 40% margin,
against 87 in trial-09, and sized up 508 cells and added 430 buffers.

- A recovery after that repair, followed by hold repair, took the logic to
  303,240 um2 but added 604 hold buffers, because on extracted wires many
  ends fall under the 0.08 ns hold margin that the repair on global routes
  set. Not kept.
- The recovery alone after the slew repair, with no hold repair, took the
  logic to 300,841 um2 with +0.252 ns of setup at the slow corner and
  +0.088 ns of hold at the fast one, in the flow's own timing. Kept.

Result
------

``make clock-report`` on the base as kept, against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (trial-09)
     - base of release 1.2
   * - clk mean arrival, ss_100C_1v60
     - 3.226 ns
     - 3.222 ns
   * - register skew
     - 0.372 ns
     - 0.282 ns
   * - port-register skew, both modes
     - 0.213 ns
     - 0.181 ns
   * - hold cells
     - 472
     - 468
   * - cell area, spares included
     - 303,974 um2
     - 306,544 um2

A sign-off of this base in the working checkout (commit d6768fc) gave
SIGNOFF PASS with 30 checks, setup +0.324 ns and hold +0.092 ns, and
102.11 mW in the sustained workload. The release build is trial-12.

Spares in the sign-off
----------------------

The sign-off's structure check reports none of the spares, whose inputs
are tied and outputs open. An ``[[allow]]`` entry for them, tried on the
placed design, failed as a name that matches nothing:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 9 s
           fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

So the configuration lists no spares, and says why in a comment. The
placement, electrical and timing checks passed with them.

Not checked: whether the tree's sensitivity to the places of its sinks
could be used to improve it; only the three placements above were built.
