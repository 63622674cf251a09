trial-01: choice of DIST_BITS
=============================

The squared-distance precision ``DIST_BITS`` may be 6 to 9. It is set to the
value whose placed cell count comes nearest the planned 35,000 cells. The
full RTL of commit ba4e2e5 was synthesized and placed four times, with only
``tcm_pkg`` changed, through ``make place`` with each run in its own build
folder.

.. list-table::
   :header-rows: 1

   * - DIST_BITS
     - synthesized cells
     - flops
     - placed cells
     - placed WNS (ns)
   * - 6
     - 22,371
     - 4,933
     - 26,711
     - +1.03
   * - 7
     - 23,673
     - 5,037
     - 28,064
     - +2.04
   * - 8
     - 24,778
     - 5,141
     - 29,753
     - +1.10
   * - 9
     - 22,314
     - 5,245
     - 26,980
     - +0.75

The flops grow by 104 for each bit, as the metric registers do. The logic
does not grow in step: synthesis trades spare time for area, and the cell
count moves by several percent with its seed (areas of 215,300 to 215,700 um2
at 6 bits and 228,900 to 231,100 um2 at 8 bits over three seeds). At 9 bits it
built smaller adders for the longer metrics.

DIST_BITS = 8 gives the most placed cells, 29,753, and stays as planned. No
value reaches 35,000: every cell serves the function, and none was added to
reach a size. The placed count is 15% under the plan's estimate, and the
outline follows from the real cell area at RTL freeze.
