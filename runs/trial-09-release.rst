trial-09: release 1.1 at commit 2f96346
=======================================

``make signoff`` in a clean checkout of commit 2f96346, the release commit,
followed in the same checkout by the release run
``signoff run signoff/tcm_decoder.toml --release``. The RTL, the outline,
the pins, the macro placement, the power grid and the SRAM views are those
of release 1.0 (commit e0ea419, run trial-06). The make run took 32 minutes
on 12 cores.

What changed
------------

- The clock tree. In release 1.0 the builder balanced every register with
  the SRAM clock pins at the row ends and padded the other branches to
  their depth. Now the SRAM clock pins leave the clock net while the builder
  works and get a tree of their own, early (a root at the pin, a branch at
  the hub for each pair of neighbouring pins, a relay on the branches over
  1300 um). The builder's roots of ``clk`` and ``ring_clk`` move down to
  their pins, and each of its nets above the leaves that is estimated over
  0.18 pF gets a second driver for half of its loads (five nets).
- Hold. Hold repair pads with delay cells alone, at a margin of 0.08 ns,
  and the scan chains are ordered by clock group.
- Power recovery. Cells off the late paths are sized down on global routes,
  which spends most of the setup slack for area and power.

The run record of trial-07 sets out the clock tree trials behind these
choices, the designed star tree among them, which was not released.

Reports
-------

``make signoff``:

.. code-block:: text

   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside (table in build/layout/final.trunk.rpt)
   scan shift PASS: 4 chains, 5141 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          10 of 10 items passed, 883 s
   PASS  drc          3 of 3 items passed, 1659 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        68       28.98    5.177    0.288   1932.92    470.56       5.18        3.0    PASS  clkbuf_leaf_38_clk
   VSS        70       28.98    5.180    0.288   1055.47   1365.73       5.18        3.0    PASS  TAP_TAPCELL_ROW_498_44872

The last two lines are ``make ir-ends``: net, sources, current in mA, drop
at the worst pin in mV and in %, its place in um, the solver's worst drop
in mV, the limit in %, the verdict and the instance. ``make
ir-ends-damaged`` then failed on the grid cut under one SRAM, as it must.

The release run, 29 minutes on 12 cores:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1748 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views were written after the release run by
``make -o gds handoff`` with the run's thread count. A first ``make handoff``
with the default thread count began to rebuild the layout, because the
thread count is an input of each stage, and was stopped in the clock tree
stage. It had rewritten the databases up to placement, not the routed ones
that the views come from.

The worst paths, from the release run's reports (``flow/path_summary.py``):

.. code-block:: text

   func/ss_100C_1v60/setup.rpt
     slack 0.389 (clk): u_tbu.subset[5][2]$_DFF_P_ -> u_tbu.pair_sum[1][8]$_DFF_P_
       launch clock 3.536 ns, capture clock 2.878 ns
       largest stages: _36949_/SUM fa_1 1.097, _36925_/COUT fa_1 0.977, _36937_/COUT fa_1 0.968
     slack 0.417 (clk): u_tbu.subset[5][2]$_DFF_P_ -> u_tbu.pair_sum[0][8]$_DFF_P_
       launch clock 3.536 ns, capture clock 2.879 ns
       largest stages: _36986_/SUM fa_1 1.094, _36970_/COUT fa_1 0.964, _36962_/COUT fa_1 0.964
     slack 0.599 (clk): u_tbu.bits_a[7][1]$_DFF_P_ -> u_tbu.field_a[12]$_DFF_P_
       launch clock 3.545 ns, capture clock 3.038 ns
       largest stages: _22161_/COUT fa_1 1.059, _22206_/COUT fa_1 0.995, u_tbu.bits_a[7][1]$_DFF_P_/Q sdfxtp_1 0.979
   func/ff_n40C_1v95/hold.rpt and shift/ff_n40C_1v95/hold.rpt
     slack 0.090 (clk): u_survivor.capture[0][25]$_DFFE_PP_ -> u_survivor.capture[0][23]$_DFFE_PP_
       launch clock 1.108 ns, capture clock 1.306 ns
       largest stages: u_survivor.capture[0][25]$_DFFE_PP_/Q sdfxtp_1 0.215

The worst setup paths are still the traceback's adders, now sized down by
power recovery. The launch clock is the late arrival and the capture clock
the early one, so the derates (1.11 late, 0.95 early) make most of the
0.66 ns between them. The worst hold path runs along a scan chain between
two survivor capture registers, whose capture clock arrives 0.2 ns after
the launch clock at the fast corner.

Figures
-------

From the sign-off (``runs/signoff.csv``) and the project's clock report
(``make clock-report``) of the same run. Times at ss_100C_1v60 unless a
corner is named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (trial-06)
     - release 1.1 (trial-09)
     - target of release 1.1
   * - clk mean arrival, func, ss / tt / ff
     - 4.265 / 2.340 / 1.562 ns
     - 3.226 / 1.786 / 1.201 ns
     - at most 3.2 ns at ss, missed by 26 ps
   * - ring_clk mean arrival, func
     - 2.273 ns
     - 1.958 ns
     - reported
   * - register skew
     - 0.228 ns
     - 0.372 ns
     - at most 0.15 ns, missed
   * - port-register skew, both modes
     - 0.129 ns
     - 0.213 ns
     - at most 0.10 ns, missed
   * - hold cells
     - 2,554
     - 472
     - at most 1,000
   * - cell area
     - 316,338 um2
     - 303,974 um2
     - at most 305,000 um2
   * - power, sustained workload
     - 103.2 mW
     - 102.2 mW
     - at most 101.5 mW, missed
   * - worst setup, func, ss / tt / ff
     - +1.376 / +2.774 / +3.170 ns
     - +0.389 / +2.768 / +3.194 ns
     - reported
   * - worst hold, func, ss / tt / ff
     - +0.177 / +0.125 / +0.048 ns
     - +0.521 / +0.197 / +0.090 ns
     - met
   * - worst setup, shift, ss
     - +19.083 ns
     - +19.570 ns
     - reported
   * - placed standard cells
     - 32,220
     - 29,802
     - reported
   * - clock power
     - 7.89 mW
     - 7.29 mW
     - lower
   * - clock pin slew at typical
     - 140.7 ps
     - 138.6 ps
     - at most 150 ps
   * - static IR drop, fed over the met5 pins (sign-off)
     - 0.18% (3.2 mV)
     - 0.17% (3.1 mV)
     - at most 3%
   * - static IR drop, fed from the strap ends (``make ir-ends``)
     - 0.42%, hand estimate
     - 0.29% (5.18 mV on VDD and VSS)
     - at most 3%

Clock cells, from the clock report:

.. list-table::
   :header-rows: 1

   * - cell
     - release 1.0
     - release 1.1
   * - clkbuf_16
     - 211
     - 180
   * - clkbuf_8
     - 207
     - 146
   * - clkbuf_4
     - 41
     - 4
   * - clock gates (sdlclkp_4) and mux
     - 4 and 1
     - 4 and 1

Hold cells by their first load:

.. list-table::
   :header-rows: 1

   * - load
     - release 1.0
     - release 1.1
   * - further hold cells
     - 1,026
     - 20
   * - register D pins
     - 783
     - 392
   * - scan inputs
     - 496
     - 57
   * - other logic
     - 224
     - 3
   * - output ports
     - 25
     - 0

In release 1.1 the hold cells are 355 dlygate4sd1_1, 99 dlygate4sd3_1, 9
dlygate4sd2_1, 6 clkdlybuf4s50_1 and 3 clkbuf_4. Beside them, hold repair
sized 29 port buffers of ``out_data`` and the one of ``out_valid`` into
delay cells, in place of the 25 hold cells at the output ports of release
1.0. An output port's budget of 0.0 ns for hold leaves only the register's
clock-to-output at the fast corner, some 0.2 ns, against the 0.05 ns of
uncertainty and the output registers' offset from the mean arrival. The
port buffer of ``out_ready`` is a plain buffer again.

Cause and what is left
----------------------

The mean arrival fell by 1.04 ns because the builder no longer balances
the registers with the SRAMs at the row ends, and because its root now
stands at the pin. The skew grew from 0.228 to 0.372 ns. Before routing the
builder has all registers within 35 ps; after routing the capture registers
of the points buffers and the input unit at the west end arrive 0.21 ns
before the mean, and the gated trees up to 0.16 ns after it. The estimate
of the long branches differs from their routed wires, and none of the five
builder trees and three star structures of trial-07 came out under
0.33 ns. The port-register skew of 0.213 ns follows from it. The clocks
check of the sign-off holds the port registers within 300 ps of the mean,
which this meets.

The hold cells fell from 2,554 to 472: the scan order took those on scan
inputs from 496 to 57, delay cells in place of buf_1 ended the chains, and
the margin is 0.02 ns lower. The worst hold slack, +0.090 ns at the fast
corner, is 42 ps better than in release 1.0.

Power recovery spent setup slack for area (307,994 um2 in the sign-off of
commit 6b0544d without it, 303,974 um2 with it) and power (102.7 against
102.2 mW). The worst setup slack at the slow corner is now +0.389 ns. The
SRAMs take 71.9 mW of the power, an estimate that no layout change moves,
and the rest fell from 31.3 to 30.3 mW, short of the 101.5 mW target. The
clock power fell from 7.89 to 7.29 mW.

Not checked or not met: the four missed targets above, which stand in
``signoff/pending``; DRC density rules; the SRAMs, which are black boxes
with a typical-only view; the SRAM address and data paths with the early
SRAM clocks were timed by the sign-off but not examined one by one.

.. image:: trial-09-clock.png
