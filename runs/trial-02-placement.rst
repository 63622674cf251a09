trial-02: first placement of the full design
============================================

``make ci`` on commit 79e331e: synthesis at ss_100C_1v60, floorplan from the
48% rule, power grid, scan swap, timing-driven global placement, four scan
chains stitched by location, repair and detailed placement, the floorplan
and scan check, and the equivalence proof of the placed netlist. Every stage
took a few seconds with 8 threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells, flops
     - 24,778, 5,141
   * - cell area at scan-flop areas
     - 265,121 um2
   * - core, die
     - 3601.34 x 1800.64 um, 3641.82 x 1822.40 um
   * - utilization, netlist and placed
     - 47.97%, 49.3% with repair buffers and taps
   * - placed cells, taps
     - 29,754, 47,276
   * - worst setup slack, TNS
     - +1.098 ns, 0
   * - scan chains
     - 1286, 1285, 1285, 1285 flops
   * - equivalence of the placed netlist with the RTL
     - EQUIVALENT, exit 0

The worst paths run from ``u_output.read_bank`` into the word queue of the
output unit, through a carry chain of about 16 gates and a select with a
fan-out of 16:

.. code-block:: text

   Startpoint: u_output.read_bank$_DFFE_PN0P_
   Endpoint: u_output.fifo[2][16]$_DFFE_PP_
      10.85   data arrival time
      11.95   data required time
       1.10   slack (MET)

The add-compare-select loop is not among the 200 worst paths, so no path
needed cutting in the RTL at this stage. Repair inserted 270 buffers and
resized 97 cells for 190 slew, 40 fan-out and 14 capacitance violations.

Check
-----

.. code-block:: text

   PASS macro_gaps: narrowest gap 15.18 um, nearest core edge 20.24 um
   PASS pin_edges: 128 signal pins on their edges and layers, clk ring_* in the widest south channel
   PASS scan_chains: 4 chains of 1286/1285/1285/1285 flops, none ending on one of 6 synchronizer first stages
   13 passed, 0 failed

On a copy with one macro turned and another moved 5 um (``make
check-damaged``), the check failed as it must:

.. code-block:: text

   FAIL macro_orientation: P1L u_points.u_low_1.u_macro is MX, the north row takes R0 or MY
   FAIL macro_gaps: 10.18 um between u_points.u_low_1.u_macro and u_points.u_low_2.u_macro, under 15.0 um
   10 passed, 3 failed

The four-state reset check on the placed netlist first found ``scan_out``
unknown after reset, because three chains ended on flops without a reset.
The stitching now ends every chain on the nearest core-clock flop with a
reset, and the check passes.

Not run or not met
------------------

- The control channels are 57.5 um wide, against about 80 um in the plan,
  because the cells take 0.265 mm2 against the plan's 0.33 mm2.
- The compare array is not held at a lower local density, since flat
  synthesis leaves its gates without names to select them by.
- Clock tree, routing, hold, IR drop and the full sign-off were not run.
- Timing is with ideal clocks. The clock gates and the ring clock mux add
  latency once the tree is built.

.. image:: trial-02-place.png
