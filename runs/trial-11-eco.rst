trial-11: the ring_out ECO on the routed base
=============================================

These runs built the ECO of release 1.2 (``ring_out`` from the falling edge
of ``ring_clk``) on routed bases of trial-10 and decided where its register
goes and which nets it takes. Each ECO run took under a minute.

Where the register goes
-----------------------

The first script took the idle sdfrtn nearest to the ``ring_out`` pin, in
the ring pins' cluster at the foot of the clock channel (2168, 34 um). The
nearest register on ``ring_clk`` was then 420 um away, at the foot of the
band, so its clock would have come over a long leaf wire. The register now
goes next to bit 0 of the segment, which is in the band at (1934, 558 um):
cluster d3 holds the sdfrtn, or2 and mux2. Its data, clock and reset nets
are short, and the 500 um down the channel to the port buffer lie on the
port path, which has half a ring period.

The first routed ECO changed 11 nets and no cell:

.. code-block:: text

   ring_out: max_length6159 fed by u_ring.segment\[0\]$_DFFE_PN0P_, reset net4376
   spare spare_d3_sdfrtn        sky130_fd_sc_hd__sdfrtn_1    at 1878.4 607.9 um
   chain 2: the register goes ahead of u_tbu.tail\[3\]$_DFF_P_
   nets rerouted by the change: 11
   trunk repair round 1: 0 nets short of the rule
   router violations: 0
   antenna violations: 0

Scan input in func
------------------

With the base's constraints the ECO missed setup by 0.809 ns in ``func``:

.. code-block:: text

   Startpoint: scan_in[2] (input port clocked by clk)
   Endpoint: spare_d3_sdfrtn (falling edge-triggered flip-flop clocked by ring_clk)
                            5.800   10.270 v input external delay
                   0.218    0.010   12.718 v spare_d3_sdfrtn/SCD (sky130_fd_sc_hd__sdfrtn_1)
                           12.820   12.820   max_delay
                                    -0.809   slack (VIOLATED)

The head of chain 2 now takes ``scan_in[2]`` on ``ring_clk``, so the path
falls under the bound of one core cycle between ``clk`` and ``ring_clk``,
and after the 5.8 ns input budget, the core's clock latency and six
buffers over 1.3 mm from the scan pins it can't make it. In operation
``scan_en`` is low and the input is not read. The ECO's constraints bound
the path from ``scan_in`` to ``ring_clk`` by the shortest half period of
``ring_clk``, 45 ns, with that reason written beside it.

Scan enable in shift
--------------------

The first sign-off of the ECO (``signoff/tcm_decoder_eco.toml`` in the
working checkout) failed one check:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 366 s
           fail setup/shift/ss_100C_1v60: -0.47705 ns (at least 0), scan_en to spare_d3_sdfrtn/SCE; 1 of 15820 endpoints miss, by 0.477 ns in all

In ``shift`` the register takes ``scan_en`` at the falling edge of ``clk``,
25 ns into the cycle, and the tester changes it 20 ns into the cycle. From
the port through nine buffers to the nearest leaf it arrived at 27.398 ns
against 26.921 ns required (0.875 ns of setup for SCE of the sdfrtn). The
ECO now takes ``scan_en`` from the net of its tree with the fewest buffers
from the port within 100 um of the register, seven buffers from the port
and 50 um away, which arrives some 0.67 ns earlier.

Timing of ring_out
------------------

``make ring-out-timing`` on the first ECO with the ECO's constraints:

.. code-block:: text

   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.533 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 60.617 ns after the rising edge at the pin, slack 1.021 ns to the 40 ns budget from the mean arrival 1.998 ns
   PASS setup into the falling-edge register at ss_100C_1v60, ring_clk high 45 ns: slack 41.828 ns
   PASS recovery into the falling-edge register at ss_100C_1v60, ring_clk high 45 ns: slack 41.993 ns

The script first held the latest change to 60 ns from the edge at the pin
and failed at 60.617 ns. Every port budget of the block counts from the
mean clock arrival at its registers, as the chip's tree is balanced to it,
so the script now judges the latest change by the slack against the 40 ns
budget and prints the time from the pin beside it. On the base it fails,
since ``ring_out`` changes some 1.3 ns after the rising edge there.

Bench
-----

The patched bench on the patched RTL passed all 12 runs, with the duty
cycle of ``ring_clk`` at 55% in ``resets`` and 45% in a second ``ring``
run. The patched bench on the RTL of release 1.1 failed every functional
run (``ring_out changed at a rising edge of ring_clk``), and the released
bench on the patched RTL failed every functional run one bit late
(``ring_out is 0, expected 1``), the failing case of the review. Coverage
stayed at 100% of lines and branches, and the one mutant drawn in the new
logic (``ring_out_reset_n`` stuck at 0) was caught. Two hand-made changes
of the new logic can't be told apart at the pins: the register reset from
the raw ``ring_rst_n``, and the reset without ``test_mode``, which only
matters to the timing of shift.

Where the mux goes
------------------

The ECO as first written took the register's data and the mux's bypass
input from the port buffer's input net, and the mux drove the port buffer.
In the first release build of trial-12 (commit debd840) that net ran from
the last inverter of the base's buffer chain (``rebuffer1374``, an inv_1 at
2065.4, 454.2 um) up to the register in cluster d3, some 340 um, and in
the flow's own timing of the slow corner (``make final-timing``) its
transition came to 2 ps under the limit:

.. code-block:: text

   func slow: setup 0.252 hold 0.454 slew_slack 0.002 arrival_clk 3.223 arrival_ring_clk 1.998
   Pin                                     Limit     Slew    Slack
   spare_d3_sdfrtn/D                       0.750    0.748    0.002 (MET)

against 0.032 ns in the base. The sign-off's electrical check of that
build passed; its report lists only the pins over a limit of their own,
and the worst data transition it gives for the base is 0.568 ns at an SRAM
address pin, so its own figure for this pin was not read. That build was
stopped in the ECO's sign-off, during DRC.
The ECO now takes the segment register's own output for the register and
the mux, and the mux drives the head of the buffer chain (``load_slew5438``,
six buffers and inverters down to the port buffer), so that the chain
carries the selected bit to the port. The script stops if a net of the
chain after its first buffer has another load. Built in the working
checkout on the same base with 3 threads (commit 65a1450):

.. code-block:: text

   ring_out: max_length6159 fed by u_ring.segment\[0\]$_DFFE_PN0P_ through 6 buffers from load_slew5438, reset net4376
   func slow: setup 0.251 hold 0.454 slew_slack 0.032 arrival_clk 3.224 arrival_ring_clk 1.999
   PASS earliest ring_out change at ff_n40C_1v95, ring_clk high 45 ns: 46.710 ns after the rising edge, at least 40 ns
   PASS latest ring_out change at ss_100C_1v60, ring_clk high 55 ns: 61.239 ns after the rising edge at the pin, slack 0.399 ns to the 40 ns budget from the mean arrival 1.999 ns

The worst transition is the base's again. The latest change of
``ring_out`` is 0.64 ns later than before, since the register's bit now
passes the chain's four inv_1 in a row, which the base's timing repair
made (``rebuffer1373``, ``rebuffer4810``, ``rebuffer4811``,
``rebuffer1374``), where the mux2_2 drove the long wire to the port buffer
before; it stays inside the budget. The sign-off's
structure, frozen, electrical and slack checks on this build passed, with
11 nets rerouted, no cell added or moved, setup +0.323 ns and hold
+0.092 ns.
