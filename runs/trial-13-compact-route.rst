trial-13: first routed trials of the compact derivative
=======================================================

These runs took the derivative (``OUTLINE=compact``, the patched copy's
netlist) from the floorplan to a routed and finished design, before any
timing work, to prove pin access of the turned output memories and the
supply of their rings. Each ran with ``LAYOUT_THREADS=8`` in the working
checkout, about ten minutes from the floorplan to the finished database.

Ring straps against the core straps
-----------------------------------

The first floorplan stood O1 on the south row's line (y = 32.64 um) and O0
as high as the edge gap allowed (y = 995.52 um). The grid script gave each
east-west met4 piece of their rings a met5 strap and ran it west into the
column channel, where it met the core's met4 straps. Placement, clock tree
and global route were clean (no overflow, setup +1.04 ns at global route),
and detailed routing left three faults, all on met5 where the ring straps
run beside the core's met5 straps in the channel:

.. code-block:: text

   Violations left: 2 Metal Spacing on met5, 1 Short on met5.
     1 at ( 2908.06 37.40 ) - ( 3372.56 39.14 ): pins or wires hemmed in by obstructions or supply wires
     1 at ( 2908.06 1671.68 ) - ( 3372.56 1672.12 ): pins or wires hemmed in by obstructions or supply wires
     1 at ( 2908.06 35.74 ) - ( 3375.96 36.48 ): pins or wires hemmed in by obstructions or supply wires

O1's power strap (y = 37.40 to 39.14 um) overlapped the core's ground strap
at 36.48 to 39.68 um, and O0's power strap came 0.44 um from a ground
strap. The cause is the macros' place, not the straps: the floorplan now
moves each turned macro away from its core edge a row at a time until both
ends of its ring lie in gaps between the core's met5 straps with 1.6 um to
spare. O1 moved up 5 rows to y = 46.24 um and O0 down 6 rows to
y = 979.20 um, and the opening between them is 249.86 um high.

Pin access and supply
---------------------

With the macros moved, detailed routing ended with no violation, and the
port-0 pins of both turned macros were reached from the side, 23 and 24 of
them along the column channel. The grid check saw every shape joined:

.. code-block:: text

   ring straps: u_output.u_bank_0.u_macro joined to the core grid in the column channel
   ring straps: u_output.u_bank_1.u_macro joined to the core grid in the column channel
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The sign-off's slack and electrical checks (``--only slack,electrical``)
on that finished design found four faults, none of them at the column:

.. code-block:: text

   fail hold/func/ff_n40C_1v95: -0.049412 ns (at least 0), u_survivor.capture[1][18]$_DFFE_PP_/Q to u_survivor.capture[1][15]$_DFFE_PP_/SCD
   fail removal/shift/ss_100C_1v60: -0.016264 ns (at least 0), ring_rst_n to u_ring_reset.stage1$_DFF_PN0_/RESET_B
   fail slew/func/ss_100C_1v60: 5 pins over; worst _40099_/A2 0.9052 ns (at most 0.75)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_out

- ``ring_out`` is driven by the synthesized test-mode mux, and the port
  rule of the clock tree stage buffered only ports whose net also reached
  logic. An output that a gate drives now gets a port buffer too. The base
  has none, and its database is unchanged.
- The hold and removal misses and the slews came after the trunk repair,
  which routes clock nets again after the last repair on routed wires
  (hold was +0.144 ns at global route). For trial 13c the finish stage
  of the compact outline repaired slew and hold on extracted wires, with
  every placed cell locked, and routed the touched nets again. The base's
  arrangement leaves that step out. In trial-14 the repair moved into
  stages of its own, one mode and corner a session (run record of
  trial-14).

After both changes the same check passed, with setup +0.550 ns and hold
+0.049 ns:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 229 s
   PASS  slack        48 of 48 items passed, 230 s
   figures: period_ns=12.82 setup_slack_ns=0.55036 hold_slack_ns=0.048509

Trunk rule
----------

The trunk check failed on every trial. The router tapers a few trunk
wires to the least width beside a via, 5 to 8 um of met4 and met5 at a
time, at the foot of the clock channel where the clock roots, the ring
clock's leaves, the gated branches and the SRAM tree's hub crowd
(x = 1840 to 2250 um, y = 700 to 790 um). In trial 13c two of them,
``clknet_6_11__f_clk`` and ``sram_clock_branch5925``, ran on the same met5
track (y = 708.90 um) end to end, 4.3 um apart, and each tapered for
4.84 um of met5 and 8.04 um of met4 beside its via:

.. code-block:: text

   clknet_6_11__f_clk     met5 w=3.20 (2197.86 708.90)-(2229.91 708.90)
                          met5 w=1.60 (2229.91 708.90)-(2234.76 708.90)
                          met4 w=0.30 (2234.76 708.90)-(2234.76 716.94)
   sram_clock_branch5925  met4 w=0.30 (2239.06 708.90)-(2239.06 716.94)
                          met5 w=1.60 (2239.06 708.90)-(2243.90 708.90)
                          met5 w=3.20 (2243.90 708.90)-(2263.66 708.90)

Each repair round routes the tapered nets again, and the router's search
and repair then moves other trunk nets, some of which taper in turn. Three
kinds of round were tried:

.. list-table::
   :header-rows: 1

   * - trial
     - repair rounds
     - nets short after each round
   * - 13b
     - 10, the tapered nets together
     - 9, 15, 10, 10, 5, 8, 7, 6, 5, 5
   * - 13c
     - 10, from round 5 with the signal nets whose wires pass within 5 um
       of a short piece routed again too (51 to 290 nets)
     - 7, 6, 8, 4, 2, 5, 7, 6, 7, 5
   * - 13d
     - 25, the tapered nets together (stopped after 12)
     - 7, 6, 8, 4, 2, 1, 2, 6, 10, 6, 7, 14
   * - 13e
     - 25, from round 5 one tapered net a round, in turn (stopped after 17)
     - 7, 6, 8, 4, 2, 4, 4, 6, 5, 6, 5, 4, 3, 1, 3, 7, 6

None converges: the count wanders between 1 and 14 nets, and
``sram_clock_branch5920`` tapers in every round of 13e. Clearing the signal
wires did not help, so the short pieces are not hemmed in by signal wires.
The flow keeps the release 1.2 repair (10 rounds, the tapered nets
together), and the derivative's trunk miss stands in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 13b, routed
     - 13c, finished
   * - setup at ss, flow
     - -0.015 ns (``scan_out[3]``)
     - +0.221 ns
   * - hold at ff, flow
     - -0.050 ns
     - +0.127 ns
   * - clk mean arrival at ss, flow
     - 2.875 ns
     - 2.902 ns
   * - router violations
     - 0
     - 0
   * - standard cells, taps and fill excluded
     - 32,305
     - 32,381

Not checked in these trials: DRC and LVS of the GDS, power, IR, the clock
report and the rest of the sign-off.
