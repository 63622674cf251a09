TCM decoder integration notes
=============================

``tcm_decoder`` is a hard block of the line card. It holds the whole decoder
in one flat level on sky130hd with ten sky130_sram_2kbyte_1rw1r_32x512_8
macros, and it is closed at 78 MHz (12.82 ns) at ss_100C_1v60 with aged
derates. The chip places it as a macro from its abstract LEF and times it
with its Liberty models, and its GDS and netlists go into the chip's merge,
LVS and simulation.

Every figure here comes from run trial-04, which passed the sign-off (see
its run record). Figures marked "hand-off" were measured by
``make handoff`` on the routed database of that run. Each figure stands in
one table only, so that a later run can replace it there.

Outline and pins
----------------

The outline is a rectangle with its origin at the south-west corner. The
core sits inside margins of whole sites and rows, and nothing of the block
lies outside the outline.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - outline (die)
     - 3641.82 x 1822.40 um
     - trial-04, hand-off
   * - core
     - 3601.34 x 1800.64 um, fixed at RTL freeze
     - trial-02
   * - margins
     - 20.24 um west and east, 10.88 um south and north
     - trial-02
   * - signal pin shape
     - 0.30 um along the edge, 0.80 um deep
     - trial-04, hand-off

Every signal pin lies on the outline, on met3 on the west and east edges and
on met4 on the south edge. The north edge has no pin. The table gives the
centre of each pin along its edge in um, as y from the south edge or x from
the west edge. It was made by a script from ``tcm_decoder_pins.csv``, which
``make handoff`` writes from the abstract LEF and which holds the position
of every bit. The pins were placed near their logic, so the bits of a bus
are spread along the edge and are not in order.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - layer
     - position (trial-04, hand-off)
   * - ``clk``
     - in
     - south
     - met4
     - x = 2175.34
   * - ``rst_n``
     - in
     - south
     - met4
     - x = 780.62
   * - ``in_valid``
     - in
     - west
     - met3
     - y = 715.70
   * - ``in_ready``
     - out
     - west
     - met3
     - y = 717.06
   * - ``in_data[59:0]``
     - in
     - west
     - met3
     - y = 454.58 to 1368.50
   * - ``in_port[4:0]``
     - in
     - west
     - met3
     - y = 685.78 to 691.22
   * - ``in_sos``
     - in
     - west
     - met3
     - y = 706.18
   * - ``in_eos``
     - in
     - west
     - met3
     - y = 718.42
   * - ``out_valid``
     - out
     - east
     - met3
     - y = 704.82
   * - ``out_ready``
     - in
     - east
     - met3
     - y = 703.46
   * - ``out_data[31:0]``
     - out
     - east
     - met3
     - y = 692.58 to 806.82
   * - ``out_port[4:0]``
     - out
     - east
     - met3
     - y = 706.18 to 711.62
   * - ``out_eos``
     - out
     - east
     - met3
     - y = 699.38
   * - ``ring_clk``
     - in
     - south
     - met4
     - x = 2164.30
   * - ``ring_rst_n``
     - in
     - south
     - met4
     - x = 2169.82
   * - ``ring_in``
     - in
     - south
     - met4
     - x = 2166.14
   * - ``ring_shift``
     - in
     - south
     - met4
     - x = 2171.66
   * - ``ring_capture``
     - in
     - south
     - met4
     - x = 2162.46
   * - ``ring_update``
     - in
     - south
     - met4
     - x = 2173.50
   * - ``ring_out``
     - out
     - south
     - met4
     - x = 2167.98
   * - ``test_mode``
     - in
     - south
     - met4
     - x = 769.58
   * - ``scan_en``
     - in
     - south
     - met4
     - x = 778.78
   * - ``scan_in[3:0]``
     - in
     - south
     - met4
     - x = 723.58 to 729.10
   * - ``scan_out[3:0]``
     - out
     - south
     - met4
     - x = 771.42 to 776.94

The function, width and clock of each port are defined in the interface
specification (TCM decoder interface specification, section Ports).

Keep-outs
~~~~~~~~~

The block routes signals on met1 to met5 and has its supply straps and
clock trunk on met4 and met5. The abstract LEF therefore closes li1 and met1
to met5 over the whole outline but a band 20.24 um wide along the edges. In
that band it gives the shapes of the block itself, grown by the default
bloat of the abstract writer, so that wires of the chip can reach the pins
and its met5 can reach the ends of the supply straps. The chip must route
over no part of the block. It should enter the band only to reach a pin or
a strap end, on the layer of that pin or strap and at right angles to the
edge.

The abstract carries antenna data for every signal pin (gate area on each
input, diffusion area on each output), so that the antenna check of the chip
sees the block side of each net.

Supply
------

The block has one supply domain, ``VDD`` and ``VSS`` at 1.8 V. Its pins are
horizontal met5 straps across the core. Below them are met4 straps and met1
rails, and vias down to the vccd1 and vssd1 pins of the SRAMs on met4.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - supply pins
     - 34 ``VDD`` and 35 ``VSS`` straps on met5, 3.2 um wide
     - trial-04, hand-off
   * - strap ends
     - x = 20.24 and 3621.58 um, but the ``VSS`` strap at y = 1795.30 to
       1798.50 um starts at x = 33.24 um
     - trial-04, hand-off
   * - strap pitch
     - 54.4 um for each net with ``VDD`` and ``VSS`` 27.2 um apart, plus one
       extra ``VDD`` and ``VSS`` strap near the south core edge and one extra
       ``VSS`` strap near the north edge
     - trial-04, hand-off
   * - power in the sustained workload (estimate)
     - 103.7 mW, 71.9 mW of it in the SRAMs
     - trial-04
   * - static IR drop, fed over the whole met5 pins (estimate)
     - 0.20% (3.6 mV)
     - trial-04
   * - static IR drop, fed from both strap ends (estimate)
     - about 7.5 mV (0.42%) at 110 mW spread over the core
     - grid sizing in ``flow/settings.tcl``, no run
   * - share of the static drop taken by the block
     - 3% of the supply on each rail, from the strap ends
     - sign-off limit

Met5 is the top metal of the kit, so the chip can't join the straps from
above. The grid of the chip must run met5 straps at the same heights and
widths into the west and east margins and meet each strap at its ends. The
abstract leaves met5 free in front of every strap end, and ``make handoff``
fails if a strap is closed at both ends. The ``VSS`` strap that starts
further in can be met only at its east end. The height of every strap is in
``tcm_decoder_supply.csv``.

The sign-off feeds a block over the whole length of its met5 pins, which is
kinder than the feed from the strap ends that the chip will give. Both drop
estimates lie well inside the share of the block, and the drop in the grid
of the chip up to the strap ends comes on top of that share.

The power behind these figures is an estimate. The SRAMs have a typical
Liberty view only, and the sign-off counts 5 mW for each SRAM in addition to
what that view gives, because all ten are active in a sustained workload
(the power entry of the specification's limits).

Clocks
------

``clk`` (78 MHz) and ``ring_clk`` (10 MHz) enter on the south edge, and each
drives its own tree inside the block. The tree of ``clk`` also reaches the
SRAMs and the four clock gates. The table gives the insertion delay of both
trees at each corner. The mean arrival is the mean of the early and late
arrivals at the registers, SRAMs left out, from a clock pin with no driver
and with the derates of the functional constraints. The clock tree paths are
those of the Liberty model at its clock pin, for an input transition of
0 ns.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean arrival
     - ``clk`` clock tree path, min and max
     - ``ring_clk`` mean arrival
     - ``ring_clk`` clock tree path, min and max
   * - ss_100C_1v60
     - 4.185 ns
     - 3.690 ns, 4.325 ns
     - 1.970 ns
     - 1.880 ns, 1.938 ns
   * - tt_025C_1v80
     - 2.268 ns
     - 2.020 ns, 2.314 ns
     - 1.094 ns
     - 1.043 ns, 1.078 ns
   * - ff_n40C_1v95
     - 1.509 ns
     - 1.351 ns, 1.529 ns
     - 0.742 ns
     - 0.707 ns, 0.733 ns

Every figure of this table is from run trial-04, hand-off
(``tcm_decoder_CORNER_clocks.rpt`` and the Liberty models).

The port budgets of the interface specification (section Port timing) count
from the mean arrival of the port clock at the registers of the block. The
block has met them, so the chip meets them when its registers at the other
end of each port see the same edge at the same time. The tree of the chip
must therefore reach the ``clk`` pin of the block earlier than its own
registers by the mean arrival. A tree builder that reads the clock tree
paths of the Liberty model does this. The chip should keep the transition at
``clk`` and ``ring_clk`` within the clock limit of the block, 0.40 ns,
although the model gives the data limit of 0.75 ns at those pins.

``ring_clk`` is asynchronous to ``clk``. Its period must be at most 16
periods of ``clk`` (205 ns), for the crossing bounds of the control ring and
for the wait of the core after reset, and it must run whenever the core is
out of reset. With ``test_mode`` at 1 a clock multiplexer feeds the ring
segment from ``clk``, so ``ring_clk`` is not used in test and can be held
low.

Resets
------

``rst_n`` resets the core on ``clk`` and ``ring_rst_n`` resets the ring
segment on ``ring_clk``. Each is asynchronous, asserts at once, and is
released through a synchronizer of two flops in its own domain. The
interface specification (section Resets) sets no order between them, and
each can be pulsed alone while the other domain goes on.

- During a core reset ``in_ready`` and ``out_valid`` are low. After ``rst_n``
  rises, the core waits 64 cycles of ``clk`` before it takes part in the
  exchanges with the ring, and then fetches the enable vector. ``in_ready``
  rises once the vector has arrived, at most 64 cycles and 8 ``ring_clk``
  periods after ``rst_n`` rises. ``out_valid`` stays low until a decoded
  word is ready.
- During a ring reset ``ring_out`` is low and the core goes on with its
  enable vector. The first two rising edges of ``ring_clk`` after
  ``ring_rst_n`` rises are ignored, and ``ring_rst_n`` must change at least
  5 ns away from a rising edge of ``ring_clk`` at the pin.
- After a ring reset the core receives the cleared enable register of the
  ring, so no port is enabled until software writes one by an update.

In the functional constraints the path from ``rst_n`` is bounded to one
``clk`` period and the path from ``ring_rst_n`` to 4 ns, both without hold
checks. The Liberty models show these bounds as setup checks against
``clk`` and ``ring_clk``. The chip should time or exclude them as its own
reset scheme requires.

Control ring
~~~~~~~~~~~~

The ring segment is 416 bits long, and bit 0 leaves first on ``ring_out``.
``tcm_decoder_ring_map.csv`` lists every field with its bits, reset and
access. ``flow/ring_map.py`` makes it from the register map of the interface
specification (section Register map), and fails unless the fields cover the
segment exactly once.

Test
----

The block is full scan with four chains from ``scan_in[i]`` to
``scan_out[i]``, balanced to within one flop. No chain ends on the first
stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - run
   * - 0
     - 1286
     - trial-04, hand-off
   * - 1
     - 1285
     - trial-04, hand-off
   * - 2
     - 1285
     - trial-04, hand-off
   * - 3
     - 1285
     - trial-04, hand-off

``make handoff`` follows each chain through the scan data pins of the routed
netlist and writes the lengths to ``tcm_decoder_scan_chains.rpt``.

The tester must hold ``test_mode`` at 1 for the whole test. This selects
``clk`` for the ring segment and bypasses both reset synchronizers, so both
resets reach the clear pins of the flops directly and must be held high
while the chains shift. ``scan_en`` is 1 for shift and 0 for capture. It is
also the test enable of the clock gates, so every gated register shifts.
Shift runs at 20 MHz (``clk`` at 50 ns). The scan ports, the ring strobes,
``ring_out`` and both resets then have budgets of 20 ns against the mean
clock arrival. In operation ``test_mode`` and ``scan_en`` must be 0, and the
chain ends are then core ports with the budgets of the core.

The scan shift simulation (``make scan-sim``) ran on the routed netlist in
run trial-04. It holds ``test_mode`` and ``scan_en`` at 1, pulses both
resets, leaves the data inputs unknown, and shifts a walking one and random
bits through every chain at 50 ns. Every bit came out of its chain after the
length of the chain in cycles, and none was unknown
(``scan shift PASS: 4 chains, 5141 flops, seed 1``). No test patterns have
been generated.

Hand-off views
--------------

``make handoff`` writes every view from the routed database and GDS of the
layout (``LAYOUT_DIR``, by default ``build/layout``) into ``build/handoff``.
Against another routed design it runs as
``make -o gds handoff LAYOUT_DIR=DIR HANDOFF_DIR=OUT``. The timing views are
written in one session for each corner, because a session with several
corners loaded gives the fast model the clock-to-output of the slow corner.
The target fails if a view is missing or empty, or if a check below fails.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tcm_decoder.gds``
     - the merged GDS that the sign-off checked, with the pin shapes also on
       the drawing datatype
   * - ``tcm_decoder.v``
     - netlist without supplies, taps and fill left out
   * - ``tcm_decoder_pwr.v``
     - the same netlist with ``VDD`` and ``VSS`` on every cell and SRAM, for
       LVS and simulation
   * - ``tcm_decoder.lef``
     - abstract LEF
   * - ``tcm_decoder_pins.csv``, ``tcm_decoder_supply.csv``
     - position of every signal pin and every supply strap, from the abstract
   * - ``tcm_decoder_func.sdc``, ``tcm_decoder_shift.sdc``
     - constraints of the block in both modes
   * - ``tcm_decoder_CORNER.lib``
     - Liberty model of the ``func`` mode for ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95
   * - ``tcm_decoder_CORNER.spef``
     - parasitics with the max, nom and min rules of the kit for the same
       corners
   * - ``tcm_decoder_CORNER_clocks.rpt``
     - mean clock arrival and latency at each corner
   * - ``tcm_decoder_scan_chains.rpt``
     - length of each scan chain
   * - ``tcm_decoder_ring_map.csv``
     - ring register map

The check of the abstract reads the LEF back and fails on any of these:

- an outline other than the die
- a port of the interface specification that is missing, or a pin that the
  specification doesn't list
- a signal pin with the wrong direction, more than one shape, a layer other
  than met3 (west and east) or met4 (south), or a shape off its edge
- an input without antenna gate area, or an output without antenna
  diffusion area
- a supply pin of the wrong use, with a shape off met5, or with a strap
  closed at both ends
- a routing layer from met1 to met5 whose obstructions leave any part of the
  die inside the 20.24 um band open

Copies of the LEF of run trial-04 with one fault each (a missing pin, a pin
on the wrong layer, a pin off its edge, a supply shape on met4, met3 without
obstructions, a strap closed at both ends) each failed the check.

Constraints
~~~~~~~~~~~

The two SDC files are written by the place-and-route tool from
``constraints/func.sdc`` and ``constraints/shift.sdc`` on the routed design.
There the port budgets refer to the clock pin of a register near the mean
arrival (``set_input_delay -reference_pin``), and the written files name
that pin, so they need no helper script. They lose the comments of the
sources, which give the reason for each exception. Both modes keep the input
driver (sky130_fd_sc_hd__buf_4) and the 10 fF load of the interface
specification.

Liberty models
~~~~~~~~~~~~~~

Each model is written from the functional constraints without their
``set_driving_cell`` line, because the writer would otherwise count the
driver of ``clk`` into every arc. It holds the setup and hold checks of every
input against ``clk`` or ``ring_clk``, the clock-to-output arcs as tables
over load, the clock tree paths, the minimum pulse width and the minimum
period. ``test_mode`` and ``scan_en`` are held at 0 and have no arcs. The
``shift`` mode has no model, so test mode is timed flat at the chip, with
the netlist, the SPEF and ``tcm_decoder_shift.sdc``.

The models hold the margins of the block as follows.

- Derates. Every arc holds the derates of the block, 1.11 late and 0.95
  early on cells, 1.05 and 0.95 on nets, and 1.16 and 0.90 on the SRAMs.
  When the slow model was written again without the derates, every arc
  changed.
- Uncertainty. No arc holds the clock uncertainty, and only the minimum
  period includes the setup uncertainty of 0.385 ns. When the slow model was
  written again without uncertainty, only the minimum period changed.
- Clock latency. The checks and arcs are referred to the clock pins and
  hold the clock trees of the block inside them. The insertion delay is
  given apart as the clock tree paths.
- Exceptions. The writer leaves out exceptions that have ``-to`` or
  ``-through``. In the functional constraints these are the bounds between
  ``clk`` and ``ring_clk``, which lie inside the block and touch no port.

A chip timer should therefore set its derates to 1.0 on the Liberty cell of
the block and keep them on its own cells and nets. It should apply its own
clock uncertainty at the pins of the block as at any register, and
propagate its clocks to the clock pins of the block without a latency of its
own for the block. The budgets of the block were closed with 0.385 ns of
setup and 0.05 ns of hold uncertainty. For flat timing of the chip, the
netlist of the block and the SPEF of each corner are read under the
instance of the block.

Not checked
-----------

- The SRAMs are timed with their typical view (TT, 1.8 V, 25 C) at every
  corner, with the wider derates above. Their power, and with it the IR
  drop, is an estimate. They are black boxes in the DRC and LVS of the
  sign-off.
- The density rules of the DRC deck were not run.
- The trellis equations were not compared with the figures of ITU-T G.992.3,
  which were not available on the design machine.
- Five mutants survived the bench in run trial-04. Each changes only timing
  inside the windows of the specification, or reads that no output uses.
- The static drop was analysed with the straps fed over their whole length,
  not from the strap ends as the chip will feed them.
- The SPEF files come from the extraction of the layout flow with the rules
  of each corner, and were not compared with the extraction of the sign-off.
- The Liberty models were not compared with flat timing of the block inside
  a chip, and the netlist with supplies was not run through LVS against the
  GDS. The Liberty models and the abstract of run trial-04 were read once by
  OpenSTA and OpenROAD without error, which ``make handoff`` does not repeat.
