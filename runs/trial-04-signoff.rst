trial-04: second full sign-off, SIGNOFF PASS
============================================

``make signoff`` on commit 3f000cc, after the fixes of trial-03: routed wires
extracted with the kit's slow-corner rules and repaired with a 40% margin,
and and2_0 padded at every legalization. The layout took about 5 minutes and
the sign-off 31.5 minutes with 12 cores. The project's own checks passed
first:

.. code-block:: text

   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside
   trunk: 223 clock nets above the leaf level, 41764.24 um of wire, 100.000% on met4-met5 at 2 times the least width
   PASS func: derates 1.11/1.05 late, 0.95 early, SRAM 1.16/0.90, transitions 0.75 and 0.40 ns, uncertainty 0.385/0.05 ns, clk 12.82 ns
   scan shift PASS: 4 chains, 5141 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns

The sign-off's summary:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 371 s
   PASS  slack        48 of 48 items passed, 375 s
   PASS  lvs          10 of 10 items passed, 939 s
   PASS  drc          3 of 3 items passed, 1662 s
   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - trial-03
     - trial-04
   * - setup slack, worst (func, ss_100C_1v60)
     - +1.329 ns
     - +1.267 ns
   * - hold slack, worst (shift, ff_n40C_1v95)
     - +0.076 ns
     - +0.075 ns
   * - slew over the 0.75 ns limit
     - 2 pins
     - none
   * - DRC markers
     - 8 (npc.2)
     - 0
   * - placed cells, cell area
     - 32,970, 316,569 um2
     - 33,566, 320,399 um2
   * - clock latency, skew, port skew, clock slew at typical
     - 4.25 ns, 0.33 ns, 0.19 ns, 145 ps
     - 4.24 ns, 0.34 ns, 0.19 ns, 146 ps
   * - static IR drop (estimate)
     - 0.20%
     - 0.20% (3.6 mV)
   * - power in the sustained workload (estimate)
     - 103.5 mW
     - 103.7 mW, 71.9 mW of it in the SRAMs
   * - wire length, of it on met4 and met5
     - 1.531 m
     - 1.535 m, 0.201 m and 0.029 m

The two fixes added 596 cells. Figures that rest on the SRAM's
typical-only view (paths through the macros, their power and the IR drop)
are estimates.

Worst paths
-----------

From the sign-off's reports of this run, summarized by
``flow/path_summary.py`` after the run:

.. code-block:: text

   func/ss_100C_1v60/setup.rpt
     slack 1.267 (clk): out_ready -> u_output.out_data[7]$_DFFE_PN0P_
       reference register of the input budget 4.562 ns, capture clock 3.907 ns
       largest stages: _21152_/X or3_2 1.402, port_buffer6142/X clkdlybuf4s50_1 0.955, rebuffer3584/Y inv_2 0.460
     slack 1.289 (clk): out_ready -> u_output.out_data[25]$_DFFE_PN0P_
       reference register of the input budget 4.562 ns, capture clock 3.907 ns
       largest stages: _21152_/X or3_2 1.402, port_buffer6142/X clkdlybuf4s50_1 0.955, rebuffer3584/Y inv_2 0.460
     slack 1.301 (clk): out_ready -> u_output.out_data[26]$_DFFE_PN0P_
       reference register of the input budget 4.562 ns, capture clock 3.905 ns
       largest stages: _21152_/X or3_2 1.402, port_buffer6142/X clkdlybuf4s50_1 0.955, _21153_/Y inv_2 0.451
   func/ff_n40C_1v95/hold.rpt
     slack 0.086 (clk): u_points.tb_step_delay[0][0]$_DFF_P_ -> u_tbu.step[2][7]$_DFF_P_
       launch clock 1.407 ns, capture clock 1.704 ns
       largest stages: u_points.tb_step_delay[0][0]$_DFF_P_/Q sdfxtp_1 0.198, hold6335/X dlygate4sd1_1 0.119
   shift/ff_n40C_1v95/hold.rpt
     slack 0.075 (clk): u_input.event_b_port[1]$_DFF_P_ -> u_ring.segment[28]$_DFFE_PN0P_
       launch clock 1.424 ns, capture clock 1.724 ns
       largest stages: u_input.event_b_port[1]$_DFF_P_/Q sdfxtp_1 0.261

The worst setup paths start at ``out_ready``, whose port buffer is a delay
cell put there by hold repair (0.96 ns), followed by an ``or3_2`` of 1.40 ns
that drives five loads. A plain buffer at the port and a split of that gate
would give these paths over 1 ns. The hold paths launch on early branches of
the tree and capture on late ones, 0.3 ns apart at the fast corner, which
points at the tree's skew.

Not run or not met
------------------

- The density rules of the DRC deck were not run.
- The SRAMs are black boxes inside DRC and LVS.
- Five mutants survive (90% caught overall and in control logic, against
  bars of 87% and 70%): a symbol flag without reset, two read selections of
  the survivor memory, the first stage of the core reset synchronizer and the
  enable request's polarity. Each changes only timing inside the
  specification's windows or reads that no output uses, and no test yet
  tells them apart.

.. image:: trial-04-final.png
