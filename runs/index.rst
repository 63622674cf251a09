Runs
====

Each row is one run of the flow. Slacks are at ss_100C_1v60 with the
constraints' derates and uncertainty, before the clock tree (ideal clocks).
Hold, overflow and router DRC need a clock tree and routing, which these runs
did not reach. Cell counts leave out taps, and area is standard-cell area
without the SRAMs.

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

Records
-------

- ``trial-01-dist-bits.rst``: the choice of DIST_BITS.
- ``trial-02-placement.rst``: the first placement of the full design.
