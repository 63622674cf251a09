trial-12: release 1.2 at commit 65a1450
=======================================

``make signoff LAYOUT_THREADS=12 SIGNOFF_CORES=12`` in a clean checkout of
commit 65a1450 with an empty build folder, then in the same checkout the
release runs of both configurations:

.. code-block:: text

   signoff run signoff/tcm_decoder.toml --release -j 12 --out build/signoff/release
   signoff run signoff/tcm_decoder_eco.toml --release -j 12 --out build/signoff/release-eco

These are the two commands of ``make release`` as of commit 3baa75a, run by
hand. At 65a1450 that target also gave ``--record``, and the command refused
it at once (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``); commit 3baa75a took the flag out,
and changed nothing else. The figures in ``runs/signoff.csv`` are those that
the two sign-off runs of ``make signoff`` recorded, and each release run
compared its own with them. The base release run went side by side with
the ECO's sign-off, since DRC, most of either run, uses two threads; the
ECO's release run started a minute before the ECO's sign-off ended and
compared its figures with the record when it ended. ``make signoff`` took
just under two hours: layout 5 minutes, the base's sign-off 47, the ECO and
its checks 8, the ECO's sign-off 53.

A first build of the same kind, at commit debd840, was stopped in the
ECO's sign-off: its ECO left the new register's data net 2 ps inside the
transition limit in the flow's timing, and the ECO script was changed
(run record of trial-11, section Where the mux goes). Its base was built
from the same inputs as this one, and its ``final.def`` is byte-identical
to this run's. Its base sign-off also passed.

What changed from release 1.1
-----------------------------

- The base: 43 clusters of 12 spare cells (516 cells) in free sites of the
  legalized placement, and a power recovery on the extracted wires after
  routing. The RTL, outline, pins, macro placement, power grid and clock
  tree script are those of release 1.1 (commit 2f96346, run trial-09).
- The ECO on the base's routed database: ``ring_out`` from the falling edge
  of ``ring_clk`` through the spares ``spare_d3_sdfrtn``
  (sky130_fd_sc_hd__sdfrtn_1), ``spare_d3_or2`` (or2_2) and
  ``spare_d3_mux2`` (mux2_2) of cluster d3, next to bit 0 of the segment.
  The register heads scan chain 2.

Reports of the base
-------------------

``make signoff``, base part:

.. code-block:: text

   PASS scan_chains: 4 chains of 1286/1285/1285/1285 flops, none ending on one of 6 synchronizer first stages, 86 idle spare registers left out
   PASS spare_share: 516 spares in 43 clusters are 1.81% of 28568 standard cells (1.0 to 2.0%)
   PASS spare_cells: 43 clusters of the 12-cell mix, all fixed, 516 idle, 0 registers in use and chained, 0 gates in use
   PASS spare_reach: 5141 registers within 250 um of 86 spare registers, the worst u_points.high_capture\[2\]\[27\]$_DFFE_PP_ is 217.1 um from the nearest spare register spare_c04r0_sdfrtp
   PASS spare_pins: nearest cluster within 100 um of each pin group, west 52.7 um (west), east 46.9 um (east), ring 39.3 um (ring), test 42.9 um (test)
   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside (table in build/layout/final.trunk.rpt)
   scan shift PASS: 4 chains, 5141 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS  electrical   19 of 19 items passed, 859 s
   PASS  slack        48 of 48 items passed, 865 s
   PASS  clocks       13 of 13 items passed, 1006 s
   PASS  lvs          10 of 10 items passed, 1777 s
   PASS  drc          3 of 3 items passed, 2874 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   VDD        68       28.95    5.162    0.287   1932.92    470.56       5.16        3.0    PASS  scan_en_buffer_0_92
   VSS        70       28.95    5.655    0.314   1084.22    456.96       5.65        3.0    PASS  rebuffer345

The last two lines are ``make ir-ends`` (net, sources, current in mA, drop
at the worst pin in mV and in %, its place in um, the solver's drop, the
limit in %, verdict, instance); ``make ir-ends-damaged`` then failed on the
grid cut under one SRAM, as it must. The spare share of the placement
check counts the placed cells before the clock tree; the ECO's check, on
the routed design, gives 1.69% of 30,618.

The worst paths of the base's sign-off (``flow/path_summary.py``):

.. code-block:: text

   func/ss_100C_1v60/setup.rpt
     slack 0.324 (clk): u_tbu.subset[5][1]$_DFF_P_ -> u_tbu.pair_sum[1][8]$_DFF_P_
       launch clock 3.501 ns, capture clock 2.903 ns
       largest stages: _36949_/SUM fa_1 1.095, _36925_/COUT fa_1 0.980, _36929_/COUT fa_1 0.967
   func/ff_n40C_1v95/hold.rpt
     slack 0.092 (clk): u_input.step_points[13]$_DFF_P_ -> u_input.wr_points[13]$_DFF_P_
       launch clock 1.095 ns, capture clock 1.325 ns
       largest stages: u_input.step_points[13]$_DFF_P_/Q sdfxtp_1 0.201

The worst setup path is still the traceback's adder, as in release 1.1; it
lost 65 ps to the second power recovery.

Reports of the ECO
------------------

``make signoff``, ECO part (``make eco``, its checks and its sign-off):

.. code-block:: text

   ring_out: max_length6159 fed by u_ring.segment\[0\]$_DFFE_PN0P_ through 6 buffers from load_slew5438, reset net4376
   spare spare_d3_sdfrtn        sky130_fd_sc_hd__sdfrtn_1    at 1878.4 607.9 um
   spare spare_d3_or2           sky130_fd_sc_hd__or2_2       at 1912.9 610.6 um
   spare spare_d3_mux2          sky130_fd_sc_hd__mux2_2      at 1913.8 607.9 um
   scan_en: net5558, 7 buffers from the port, 50.1 um away
   chain 2: the register goes ahead of u_tbu.tail\[3\]$_DFF_P_
   nets rerouted by the change: 11
   router violations: 0
   antenna violations: 0
   trunk pieces short of the rule: 0
   PASS scan_chains: 4 chains of 1286/1285/1286/1285 flops, none ending on one of 6 synchronizer first stages, 85 idle spare registers left out
   PASS spare_cells: 43 clusters of the 12-cell mix, all fixed, 513 idle, 1 registers in use and chained, 2 gates in use
   scan shift PASS: 4 chains, 5142 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.710 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 61.239 ns after the rising edge at the pin, slack 0.399 ns to the 40 ns budget from the mean arrival 1.999 ns
   PASS setup into the falling-edge register at ss_100C_1v60, ring_clk high 45 ns: slack 42.892 ns
   PASS recovery into the falling-edge register at ss_100C_1v60, ring_clk high 45 ns: slack 41.991 ns
   FAIL earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 1.363 ns after the rising edge, at least 40 ns
   the base failed the ring_out check as expected
   PASS  frozen       5 of 5 items passed, 560 s
   PASS  electrical   19 of 19 items passed, 882 s
   PASS  slack        48 of 48 items passed, 892 s
   PASS  gatesim      24 of 24 items passed, 916 s
   PASS  clocks       13 of 13 items passed, 1063 s
   PASS  lvs          10 of 10 items passed, 1864 s
   PASS  drc          3 of 3 items passed, 3206 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcm_decoder-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   VDD        68       28.95    5.163    0.287   1932.92    470.56       5.16        3.0    PASS  scan_en_buffer_0_92
   VSS        70       28.95    5.655    0.314   1084.22    456.96       5.66        3.0    PASS  rebuffer345

The frozen check's figures: 0 cells added, 0 removed, 0 resized and 0
moved, 11 nets rerouted. The goals are the base's three and
``cells_added`` and ``cells_moved`` at most 0. The sign-off's mutant
numbers of the ECO's patched RTL are shifted by one in the survivor
memory: its survivors are 2, 16 and 92, the same three lines as the
base's 2, 15 and 92. In its clocks check the new register is the worst pin
of two items: the worst port-register skew of ``shift`` at ss is
0.223 ns at ``spare_d3_sdfrtn/CLK_N`` (at most 1.5 ns), and the worst
clock pin slew at tt is 140.9 ps there (at most 150 ps), against 0.180 ns
and 139.8 ps in the base.

The ``FAIL`` line is ``make ring-out-timing-base``, the same script on the
base, which must fail. The ECO's floorplan check reads the routed DEF with
its fill, so its utilization line gives the placed design at 98.09% of the
core, where the base's, on the placed DEF, gives 49.32%.

The ``ring_out`` paths of ``make ring-out-timing``, ECO constraints:

.. code-block:: text

   ff_n40C_1v95, ring_clk high 45 ns, earliest change (path type min)
     45.000   45.000   clock ring_clk (fall edge)
      0.003   45.735 v spare_d3_sdfrtn/CLK_N (sky130_fd_sc_hd__sdfrtn_1)
      0.314   46.049 v spare_d3_sdfrtn/Q (sky130_fd_sc_hd__sdfrtn_1)
      0.208   46.257 v spare_d3_mux2/X (sky130_fd_sc_hd__mux2_2)
      0.117   46.374 v load_slew5438/X (sky130_fd_sc_hd__buf_2)
      0.174   46.547 v rebuffer1374/Y, after three more inv_1
      0.153   46.700 v max_length6159/X (sky130_fd_sc_hd__buf_2)
      0.009   46.710 v ring_out (out)
   ss_100C_1v60 aged, ring_clk high 55 ns, latest change (path type max)
     55.000   55.000   clock ring_clk (fall edge)
      0.004   57.393 v spare_d3_sdfrtn/CLK_N (sky130_fd_sc_hd__sdfrtn_1)
      1.325   58.718 ^ spare_d3_sdfrtn/Q (sky130_fd_sc_hd__sdfrtn_1)
      0.687   59.405 ^ spare_d3_mux2/X (sky130_fd_sc_hd__mux2_2)
      0.435   59.840 ^ load_slew5438/X (sky130_fd_sc_hd__buf_2)
      0.709   60.549 ^ rebuffer1374/Y, after three more inv_1
      0.670   61.219 ^ max_length6159/X (sky130_fd_sc_hd__buf_2)
      0.020   61.239 ^ ring_out (out)
             61.638   data required time (rise at 100 ns, the capture register's latency 1.834 ns, 0.385 ns uncertainty, 0.188 ns pessimism removed, 40 ns budget)
              0.399   slack (MET)

Five lines of each path are joined into one (``after three more inv_1``);
the reports are ``build/eco/ring_out/final_fast_paths.rpt`` and
``final_slow_paths.rpt``. At ss the register's clock-to-output (1.325 ns)
and the four inv_1 are most of the 3.8 ns from the falling edge at the
register to the pin.

Release runs
------------

Base, ``signoff/tcm_decoder.toml --release``, 51 minutes:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1758 s
   PASS  drc          3 of 3 items passed, 3056 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO, ``signoff/tcm_decoder_eco.toml --release``, 44 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 473 s
   PASS  lvs          10 of 10 items passed, 1562 s
   PASS  drc          3 of 3 items passed, 2482 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder-eco: 31 passed; not applicable: rebuilt, levels, faults

The hand-off views were then written from the ECO's database by ``make -o
finish LAYOUT_DIR=build/eco/layout FUNC_SDC=build/eco/src/constraints/func.sdc
SHIFT_SDC=build/eco/src/constraints/shift.sdc handoff LAYOUT_THREADS=12``,
the handoff step of ``make eco-handoff`` without its rerun of the ECO's
reports, which the release run was still reading; the GDS stage reported
its inputs unchanged. The views give ``ring_out`` arcs from the falling
edge of ``ring_clk`` in each Liberty model, ``-waveform {0.0000 55.0000}``
for ``ring_clk`` in the functional SDC, and chains of 1286, 1285, 1286 and
1285 registers. The hand-off of release 1.1, rebuilt from commit 2f96346 by
``make handoff LAYOUT_THREADS=12``, has the same pin list, supply table and
ring register map byte for byte, and the same pin shapes in the abstract.

Figures
-------

From the sign-off runs (``runs/signoff.csv``), ``make clock-report`` and
``make ir-ends`` of this run, beside release 1.1 (run trial-09). Times at
ss_100C_1v60 unless a corner is named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (trial-09)
     - base of release 1.2
     - ECO of release 1.2
     - target
   * - clk mean arrival, func, ss / tt / ff
     - 3.226 / 1.786 / 1.201 ns
     - 3.222 / 1.779 / 1.194 ns
     - 3.224 / 1.779 / 1.195 ns
     - at most 3.2 ns at ss, missed
   * - ring_clk mean arrival, func
     - 1.958 ns
     - 1.996 ns
     - 1.999 ns
     - reported
   * - register skew
     - 0.372 ns
     - 0.282 ns
     - 0.282 ns
     - at most 0.15 ns, missed
   * - port-register skew, both modes
     - 0.213 ns
     - 0.181 ns
     - 0.180 ns
     - at most 0.10 ns, missed
   * - hold cells
     - 472
     - 468
     - 468
     - at most 1,000
   * - cell area, spares included
     - 303,974 um2
     - 306,544 um2
     - 306,544 um2
     - at most 310,703 um2
   * - power, sustained workload
     - 102.2 mW
     - 102.11 mW
     - 102.11 mW
     - at most 101.5 mW, missed
   * - worst setup, func, sign-off
     - +0.389 ns
     - +0.324 ns
     - +0.323 ns
     - reported
   * - worst hold, sign-off
     - +0.090 ns
     - +0.092 ns
     - +0.092 ns
     - met
   * - worst setup, flow's timing, func ss / tt / ff
     - not read
     - +0.252 / +2.754 / +3.184 ns
     - +0.251 / +2.361 / +3.184 ns
     - reported
   * - worst setup, shift, flow's timing, ss
     - +19.570 ns (run record of trial-09)
     - +17.716 ns
     - +0.375 ns
     - reported
   * - worst transition slack, flow's timing, ss
     - not read
     - 0.032 ns
     - 0.032 ns
     - met
   * - static IR drop, fed over the met5 pins (sign-off)
     - 0.17% (3.1 mV)
     - 0.15% on VDD (2.63 mV), 0.18% on VSS (3.27 mV)
     - 0.15% on VDD (2.63 mV), 0.18% on VSS (3.27 mV)
     - at most 3%
   * - static IR drop, fed from the strap ends (``make ir-ends``)
     - 0.29% (5.18 mV on each)
     - 0.287% on VDD (5.162 mV), 0.314% on VSS (5.655 mV)
     - 0.287% on VDD (5.163 mV), 0.314% on VSS (5.655 mV)
     - at most 3%
   * - trunk on met4/met5 at twice the width
     - 100%
     - 100.000% of 44,684 um
     - 100.000% of 44,684 um
     - 100%
   * - scan chains
     - 1286/1285/1285/1285
     - 1286/1285/1285/1285, 86 idle spare registers apart
     - 1286/1285/1286/1285, 85 idle spare registers apart
     - reported
   * - spares, share of the placed cells
     - none
     - 1.81% of 28,568 at placement
     - 1.69% of 30,618 routed
     - 1 to 2%
   * - worst register to a spare register
     - none
     - 217.1 um
     - 217.1 um
     - at most 250 um
   * - cells added, removed, resized and moved by the ECO
     -
     -
     - 0 added, 0 removed, 0 resized, 0 moved; 11 nets rerouted
     - none added or moved
   * - earliest ``ring_out`` change at ff, high 45 ns
     - not measured
     - 1.363 ns
     - 46.710 ns
     - at least 40 ns
   * - latest ``ring_out`` change at ss, high 55 ns
     - not measured
     - 4.782 ns, rising-edge launch
     - 61.239 ns from the pin, 0.399 ns of slack
     - within the 40 ns output budget

The ECO's worst setup in ``shift`` is the register's scan enable, which it
takes at the falling edge of ``clk``, half a cycle after the tester changes
it; that is 0.375 ns at ss. Its worst setup at tt in ``func`` is the
``ring_out`` path, 2.361 ns, inside the 40 ns budget as at ss.

Cause and what is left
----------------------

The clock and skew figures of the base are within a few picoseconds of
release 1.1's and of each other; the spares in free sites moved no cell of
the logic, and the tree came out as in trial-09 within its sensitivity
(run record of trial-10). The ECO moved the mean arrival of ``clk`` by
2 ps and of ``ring_clk`` by 3 ps, through the new register's clock pin and
the reroute. The mean arrival, the two skews and the power still miss the
targets of release 1.1, and stand in ``signoff/pending``.

Not checked or not met: the four missed targets above; DRC density rules;
the SRAMs, which are black boxes with a typical-only view; the idle spares'
own function, which no test exercises; the tie pins of the idle spares
were read by the placement check (``spare_cells``) but no simulation drives
them; the ECO's scan input path, bounded at 45 ns in ``func``, has no
bench assertion of its own.

.. image:: trial-12-spares.png

The routed layout of the ECO with the 43 spare clusters highlighted and
named (``make spare-picture``); the ECO uses three cells of cluster d3.
