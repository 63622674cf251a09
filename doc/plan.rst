TCM decoder specification
=========================

``tcm_decoder`` decodes the upstream 4D trellis code of all 24 ports of the
VDSL2 line card. It is one flat level on sky130hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, closed at 78 MHz (12.82 ns) at
ss_100C_1v60 with end-of-life margins. The ports, the ring register map and
the reset rules are in the interface specification. This document gives
the function, the arithmetic, the units, the clocking and
the floorplan.

Data flow
---------

A DMT symbol of one port holds 2 to 512 steps. A step is one 4D point, that is
two tones (A and B) accepted together in one input transfer. Every symbol is
decoded in four stages, and each stage works on a different symbol at the
same time:

1. Fill. The input unit accepts steps from the equalizer and writes them into
   one of three received-point buffers.
2. Forward. The branch-metric unit reads the buffer in step order. The
   state-metric and compare units run the add-compare-select recursion, one
   step per cycle, and write 32 decision bits per step into one of two survivor
   memories. At the end of the symbol the compare unit finds the best state.
3. Traceback. The traceback unit starts at state zero on the last step, walks
   the survivors backwards, re-slices the stored points of the same symbol and
   writes the decoded bits of each step into one of two output memories, last
   step first.
4. Drain. The output unit reads the output memory from the first step, packs
   the bits into 32-bit words and sends them east.

The sequencer hands buffers from stage to stage at symbol boundaries, in
arrival order. A stage that finds no free buffer waits, so stalls happen only
between symbols. With three point buffers, two survivor memories and two
output memories, every stage can be busy at once:

.. list-table::
   :header-rows: 1

   * - stage
     - reads
     - writes
   * - fill, symbol s
     -
     - point buffer (one of three)
   * - forward, symbol s-1
     - point buffer
     - survivor memory (one of two)
   * - traceback, symbol s-2
     - point buffer, survivor memory
     - output memory (one of two)
   * - drain, symbol s-3
     - output memory
     - ``out_`` port

A stage takes the symbol's step count plus its pipeline latency, about 20
cycles. The need is 24 ports x 512 steps x 4 kHz = 49.2 M steps/s, which is
63% of the peak rate of 78 M steps/s, so there are about 300 spare cycles for
each 512-step symbol.

The trellis code
----------------

The code is the 16-state 4D trellis code of ITU-T G.992.3 (ADSL2), clause
8.6.2, which ITU-T G.993.2 (VDSL2) uses unchanged. The equations below are the
ones that the block, its reference model and the testbench's transmitter
share. The standard itself was not available on the design machine, so they
have not been compared with its figures there.

Bit extraction
   A step pairs tone A, with x bits, and tone B, with y bits. It carries
   z = x + y - 1 bits u1 to uz. Bits u1, u2 and u3 enter the coder, and the
   remaining bits pass uncoded.

Encoder
   The state has four bits S0 to S3 (state number S0 + 2 S1 + 4 S2 + 8 S3).
   The coder is the systematic feedback coder with parity-check polynomials
   h0 = 21, h1 = 02 and h2 = 14 (octal). Its redundant bit is u0 = S0, and
   the next state is:

   .. code-block:: text

      S0' = S1 xor u1
      S1' = S2 xor u2
      S2' = S3 xor u2
      S3' = S0

   The state is zero at the start of every symbol.

Bit conversion
   The coset bits of the two tones are:

   .. code-block:: text

      v0 = u3
      v1 = u1 xor u3
      w0 = u2 xor u3
      w1 = u0 xor u1 xor u2 xor u3

   Tone A is sent with the x-bit label v = (u(x+1) ... u4, v1, v0) and tone B
   with the y-bit label w = (uz ... u(x+2), w1, w0), so that v(k) = u(k+2) and
   w(k) = u(x+k) for k >= 2.

Subsets
   The 2D coset of a tone is the two-bit number 2 v1 + v0 (2 w1 + w0 for tone
   B). The 4D subset of a step is s = u0 + 2 u1 + 4 u2. Changing u3 inverts all
   four coset bits, so every subset is the union of two coset pairs that differ
   in every coset bit.

Termination
   The last two steps of every symbol force the state back to zero. In step
   N-2 the transmitter sets u1 = S1 and u2 = S0 xor S3, and in step N-1 it sets
   u1 = S1 and u2 = S2. These four bits carry no data.

Odd number of loaded tones
   When a symbol has an odd number of loaded tones, its first step pairs a
   zero-bit tone A (x = 0) with tone B. That step carries y - 1 bits. Bits u1
   and u3 are forced to zero, so that v = 00, and tone B carries w1, w0 and the
   uncoded bits w(k) = u(k+2) for k >= 2. Only the first step of a symbol may
   have x = 0.

Reachability
   From state zero, two steps with inputs (u1, u2) = (a, b) and then (c, d)
   reach state (b xor c, b xor d, d, a). Every state is reached by exactly one
   input pair, so every state is reachable from zero in two steps. The same
   holds from any start state, which is what the termination rule uses.

Data bits of a step
   A step has the bits u1 to u(x'+y-1), with x' = x, or x' = 2 for a zero-bit
   tone A. The bits that are forced (u1 and u3 of a zero-bit step, u1
   and u2 of the last two steps) are removed, and the rest, in ascending order,
   are the step's data bits. A step has at most 29 data bits. A two-step
   symbol whose first step has a zero-bit tone A loses u1, u2 and u3 there, so
   that step can carry no data bit. Every symbol has at least one data bit,
   because bit u3 of its last step is never forced.

Constellations
--------------

A tone with b bits (2 to 15) maps its label to a point (X, Y) with odd integer
coordinates, X from the odd-numbered label bits and Y from the even-numbered
ones. For b = 2m, X - 1 over 2 is the m-bit two's complement number
(v(2m-1) ... v3, v1) and Y - 1 over 2 is (v(2m-2) ... v2, v0). The square then
spans ``|X|``, ``|Y|`` <= 2^m - 1. Bit v1 sets X mod 4 (1 for v1 = 0, 3 for v1 = 1),
and v0 sets Y mod 4 in the same way.

Odd sizes of 5 bits and more (b = 2m + 1, m >= 2) are crosses. X - 1 over 2 is
the m-bit number (v(2m-1) ... v3, v1), and Y - 1 over 2 is the (m+1)-bit number
(v(2m) ... v2, v0). This rectangle is 2^(m+1) units wide and twice as tall. With
the block size B = 2^(m-1), its points with ``|Y|`` > 3B - 1 are moved into two side
columns by the shifts below. Every shift is a multiple of 4, so cosets are
kept.

.. list-table::
   :header-rows: 1

   * - band
     - 0 < X < B
     - -2B < X < -B
     - B < X < 2B
     - -B < X < 0
   * - Y > 3B - 1
     - (X + 2B, Y - 2B)
     - (X + 4B, Y - 4B)
     - (X - 4B, Y - 2B)
     - (X - 2B, Y - 4B)
   * - Y < -(3B - 1)
     - (X + 2B, Y + 2B)
     - (X + 4B, Y + 4B)
     - (X - 4B, Y + 2B)
     - (X - 2B, Y + 4B)

The cross then spans ``|X|``, ``|Y|`` <= L = 3B - 1, and its corners, where both ``|X|``
and ``|Y|`` exceed T = 2^m - 1, are empty. For b = 5 this is the 32-point cross
with L = 5 and T = 3, and for b = 15 it reaches 191.

The 3-bit constellation has its own table:

.. list-table::
   :header-rows: 1

   * - v2 v1 v0
     - point
     - coset
   * - 000
     - (1, 1)
     - 0
   * - 100
     - (-3, 1)
     - 0
   * - 001
     - (1, 3)
     - 1
   * - 101
     - (1, -1)
     - 1
   * - 010
     - (-1, 1)
     - 2
   * - 110
     - (-1, -3)
     - 2
   * - 011
     - (3, -1)
     - 3
   * - 111
     - (-1, -1)
     - 3

X is sent as I and Y as Q. The transmitter scales points by 16, because
received I and Q values are 13-bit two's complement numbers with 4 fraction
bits (-256 to 255.9375 units).

Slicing and distances
---------------------

Clamp
   Before slicing, each tone's received point is clamped to its constellation.
   A square of 2m bits clamps each coordinate to +-(2^m - 1). The 3-bit
   constellation clamps each to +-3. A cross clamps each to +-L first. Then, if
   both ``|X|`` and ``|Y|`` exceed T, the coordinate with the smaller excess over T is
   clamped to +-T, keeping its sign. On equal excess X is clamped.

Per-dimension slice
   For coset bit c, the nearest odd integer p with p mod 4 = 1 + 2c is chosen.
   When two are equally near, the one nearer zero is taken. After the clamp
   this point always lies in the constellation and is at most 2 units away.
   The 3-bit constellation is sliced as a whole instead: the nearer of the
   coset's two points by the quantized distance below, the upper row of the
   table on a tie. Because each dimension saturates at Dmax, both points of
   coset 1 or 3 can read the same distance for a coordinate at or below -3,
   and the upper row is then taken although the other point is nearer.

Quantized distance
   With the distance e in sixteenths of a unit (0 to 32, or 0 to 96 for 3
   bits), the squared distance of one dimension is
   q(e) = min(e^2 >> (10 - DIST_BITS), Dmax), with Dmax = 2^DIST_BITS - 1.
   The full range of 4 units^2 maps onto Dmax.

2D coset distance
   d(c) = q(eX) + q(eY) for coset c = 2 c1 + c0, where c1 selects the class of
   X and c0 that of Y. A zero-bit tone A has d(0) = 0 and d(1) = d(2) = d(3) =
   2 Dmax.

4D subset metric
   For subset s = (u0, u1, u2) and u3 in {0, 1}, the two coset numbers follow
   from the bit conversion, and the pair sum is dA + dB. The subset metric is
   the smaller of the two sums (u3 = 0 on a tie), capped at 2 Dmax. The cap acts
   only on 3-bit and zero-bit tones, since a clamped square or cross tone has
   q(e) + q(2 - e) <= Dmax in every dimension.

Arithmetic and the sizing parameter
-----------------------------------

``DIST_BITS`` is the squared-distance precision per dimension. It may be 6 to
9 and is set in the package ``tcm_pkg``. It is 8, the value whose placed cell
count came nearest the planned 35,000 cells (29,753 cells in run trial-01).
State metrics are MW = DIST_BITS + 4 = 12 bits wide and wrap modulo 2^MW.

- Subset metrics lie between 0 and 2 Dmax, so their spread in one step is at
  most 2 Dmax.
- Every state is reachable from every state in two steps, so in steady state
  the state metrics differ by at most 2 x 2 Dmax = 4 Dmax, and two candidates
  compared at one state differ by at most 6 Dmax. For DIST_BITS = 8 that is
  1,530, below 2^(MW-1) = 2,048.
- At the symbol start state zero gets 0 and every other state the penalty
  P = 2^(MW-2). P must be at least 4 Dmax, so that after two steps a path from
  a non-zero start can't beat the best path from zero, and at most
  2^(DIST_BITS+2) + 4, so that the start transient stays inside the
  steady-state window. 2^(MW-2) = 4 (Dmax + 1) lies in between for every
  allowed DIST_BITS.
- A comparison of a and b takes a as smaller when bit MW-1 of (a - b) mod 2^MW
  is set. This is exact while the true difference is below 2^(MW-1). The
  reference model keeps unbounded metrics beside the modulo ones and asserts
  this bound on every compared pair.

Add-compare-select
------------------

State s' = (a, b, c, d), with a as bit 0, has four predecessors, one for each
decision j = u1 + 2 u2:

.. code-block:: text

   predecessor = (d, a xor u1, b xor u2, c xor u2)
   subset      = d + 2 u1 + 4 u2

The four candidates are state metric plus subset metric, modulo 2^MW. Six
comparisons are made in parallel, and a decoded select takes the smallest
candidate, the lowest j on a tie. Bits 2s'+1 and 2s' of the decision word of
the step are j (u2 above u1). The decision word of step n is written at
address n of the survivor memory.

After the last step the compare unit finds the state with the smallest metric
(the lowest number on a tie) by the same modulo comparison. A symbol whose
best end state is not zero is a trellis error for its port. It is still
decoded from state zero.

Traceback and re-slice
----------------------

The traceback reads the survivor memory and the point buffer from step N-1
down to 0, one step per cycle. It starts in state zero. In step n with state
s, the decision j of state s gives u1 and u2, u0 is bit 3 of s, and the next
state is the predecessor. The re-slice repeats the distance computation for
the two coset pairs of subset (u0, u1, u2), takes the u3 of the smaller pair
sum (u3 = 0 on a tie), slices each tone to the nearest point of its coset and
maps the point back to its label. This gives the uncoded bits. The step's data
bits are then written to the output memory at address n, above a marker bit:
a word holds (1 << k) | data for k data bits, with the first data bit in bit 0.

Output packing
--------------

The output unit reads the output memory from step 0 to N-1 and joins the data
bits of all steps into one stream. Word i holds stream bits 32i to 32i+31,
with bit 32i in bit 0. The last word of a symbol is filled with zeros above
the stream's end and carries ``out_eos``.

Framing
-------

A symbol starts with ``in_sos`` and ends with ``in_eos`` (both on one step for
a one-step symbol, which is too short). The checks, their order and the
counter that each failure counts in are given in the interface specification.
A symbol that fails a check is dropped and counted once. A symbol of a
disabled port is accepted and dropped without an error. Dropped symbols never
leave the input unit, and the point buffer is written again by the next
symbol.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input
     - ``tcm_input``
     - valid/ready, framing checks, step count, per-port enable, writes points
   * - received-point buffer
     - ``tcm_point_buffer``
     - six SRAMs as three buffers, read multiplexers for forward and traceback
   * - branch metric
     - ``tcm_bmu``
     - clamp, four coset slicers per tone, squared distances, 16 pair sums,
       eight 4D subset metrics
   * - state metric
     - ``tcm_smu``
     - sixteen state metrics, 64 adders, symbol-start initialization
   * - compare
     - ``tcm_cmp``
     - radix-4 compare-select for 16 states, decision bits, best-state search
   * - survivor memory
     - ``tcm_survivor``
     - two SRAMs, ping-pong
   * - traceback
     - ``tcm_tbu``
     - state walk from state zero, re-slice, inverse bit conversion and labels
   * - output
     - ``tcm_output``
     - two SRAMs, order reversal, packing, valid/ready
   * - sequencer
     - ``tcm_sequencer``
     - buffer ownership, step counters, descriptors, clock-gate enables
   * - control ring
     - ``tcm_ring``
     - error counters, snapshot and enable handshakes, ring segment on
       ``ring_clk``
   * - wrappers
     - ``sram_512x32``, ``clock_gate``, ``clock_mux``, ``sync_bit``,
       ``reset_sync``
     - every macro, gate, clock mux and synchronizer is instantiated through
       these

The branch-metric, state-metric, compare and traceback split follows the
reference paper (Low-power asynchronous Viterbi decoder), in a synchronous,
clock-gated design.

Memories
~~~~~~~~

All ten macros use port 0 alone. Every write is a whole word with the byte
mask tied high. Port 1's select is tied inactive, its address tied low and its
clock tied low. Every read is captured in a register before any logic, because
the data comes after the falling edge. A read requested in cycle c is
captured at the end of cycle c+1, and the multiplexed word is available to the
consumer in cycle c+2 together with the request's tags.

.. list-table::
   :header-rows: 1

   * - macros
     - word
     - address
   * - 3 x 2 received-point
     - bits 29:0 as the input's tone field (I, Q, bits per tone), tone A in
       the low macro and tone B in the high one
     - step
   * - 2 survivor
     - decision word, two bits per state
     - step
   * - 2 output
     - marker and data bits of one step
     - step

Pipelines
~~~~~~~~~

The forward pipeline carries a valid bit, the step number and first and last
flags beside its data. The branch-metric unit registers the clamped point,
the per-dimension distances, the 2D distances and the subset metrics, so
that no stage holds more than one adder or one comparison level. The
add-compare-select loop is one cycle: state metric register, 64 adders, six
comparisons per state, a decoded 4:1 select and the start-metric load. Its
decision word is registered before the survivor write. The best-state search
is a pipelined tree after the last step.

The traceback state loop is one cycle too: the registered survivor word, a
16:1 select by the state and the predecessor logic. Everything after it (the
re-slice, label recovery and the output word) is pipelined.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - port, south edge
     - 12.82 ns
     - everything but the ring segment
   * - ``ring_clk``
     - port, south edge
     - 100 ns
     - ring segment, enable register, counter shadow

Three clock gates (sky130_fd_sc_hd__sdlclkp behind ``clock_gate``) switch the
clock of the forward, traceback and drain registers from the sequencer's busy
flags, and a fourth switches the counter snapshot register when the ring asks
for a snapshot. Their test enable is ``scan_en``. The gates also run while the
core is in reset, so that every gated register sees its reset. The SRAMs, the
input unit, the sequencer, the counters and the SRAM capture registers run on
the free clock.

The enable vector crosses into ``clk`` and the counter snapshot crosses into
``ring_clk`` by qualified handshakes. In each, a toggle request crosses
through a two-flop ``sync_bit``, the receiver loads its hold register and
answers, and the answer crosses back. The enable answer is a toggle. The
snapshot answer is a code of two bits, 01 for a request of 0 and 10 for a
request of 1, and each bit crosses through its own ``sync_bit``. A load
changes both bits and a reset clears one, so skew between the two crossings
never shows the answer early.

The hold registers have no reset, so a reset of one side does not change a
word that the other side is sampling. Only the request, answer and wait
flops are reset. A core reset can still fall on the edge at which the core
loads the snapshot, and since the counters clear at once, the hold register
can then take some bits from the old counts and some from zero. The core
therefore sets its answer one cycle after the load, and its reset clears the
answer to 00, which answers no request. A load that a reset cuts is never
answered, and the ring keeps its shadow until the core loads again after its
wait. On the ring side a ring reset cannot fall on the load of the enable
hold register, because ``ring_rst_n`` must change at least 5 ns away from a
rising edge of ``ring_clk``. A ring reset that clears the enable answer only
makes the core take the last vector again.

After its reset the core waits 64 cycles before it takes part in either
handshake. The ring takes a word at its third rising edge after an answer
changes, or its fourth if a synchronizer flop goes metastable, which is at
most 64 cycles at the longest ring period of 16 ``clk`` periods. With the
two release edges of the reset synchronizer, the core's first load after a
reset comes at the 67th edge of ``clk`` after ``rst_n`` rises, at least 66
cycles later, so the ring has copied any word answered before the reset and
has seen the core's reset values. Without the wait, a core that restarts the
handshake while the ring is still sampling the hold register can give the
ring a mixed word.

``rst_n`` and ``ring_rst_n`` are asynchronous, and each is released through
its own ``reset_sync`` of two flops. What each reset alone does is given in
the interface specification.

Each reset must stay low for at least 2 ns. In operation a pulse only has
to clear the two flops of its synchronizer, which then hold their domain in
reset until the second clock edge after the release, whether or not the
clock runs meanwhile. A flop's least low pulse at ``RESET_B`` is 0.37 ns at
ss_100C_1v60 for a sharp edge and grows with the slew. The buffers from the
pin shorten a low pulse where their falling delay exceeds the rising one.
We take the late derate (1.11) on the fall and the early one (0.95) on the
rise. In the base of run trial-18, at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - reset
     - cells from the pin
     - their delays, rise and fall
     - shortening
     - slew at ``RESET_B``
     - flop's least pulse
     - pulse needed
   * - ``rst_n``
     - 12 buffers to the first stage
     - 3.251 ns, 3.172 ns
     - 0.43 ns
     - 0.23 ns
     - 0.70 ns
     - 1.14 ns
   * - ``ring_rst_n``
     - 4 buffers and a delay cell
     - 1.421 ns, 1.613 ns
     - 0.44 ns
     - 0.09 ns
     - 0.49 ns
     - 0.93 ns

The 2 ns rule leaves about 0.85 ns for other layouts of the same paths. In
test mode the synchronizers are bypassed and the tester drives both resets
as timed inputs of the ``shift`` constraints.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 12.82 ns, ``ring_clk`` 100 ns
   * - ``shift``
     - 1
     - free
     - ``clk`` 50 ns, which also clocks the ring segment

In test mode a clock multiplexer (``clock_mux``) clocks the ring segment from
``clk``, so the four scan chains share one clock, and both reset
synchronizers are bypassed. ``scan_en`` is left free in the ``shift``
constraints, so that both shift paths and capture paths are timed at 50 ns. In
capture the paths between the core and the ring segment are synchronous, and
their setup and hold are checked there.

Scan
~~~~

The design is full scan with clock gating. Flip-flops are swapped for scan
flip-flops after the floorplan and stitched by location into four chains
after global placement, balanced to within one flop. A chain never ends on
the first stage of a synchronizer. ``scan_in[3:0]`` and ``scan_out[3:0]`` are
ports of the RTL, with the outputs tied low until the chains are stitched.

A layout synthesized from the patched RTL of the ring output change (see The
ring output change) contains its falling-edge register as ordinary logic.
The stitch puts every falling-edge register on a clock of the chains between
``scan_in`` and the first rising-edge flop of the chain whose head is
nearest, as the ECO does. There it adds one shift cycle. Inside a chain it
would add none and lose the captured bit of the flop before it. A chain with
such a head takes one rising-edge flop less where it would otherwise be
among the longer chains, so the chains still differ by one shift cycle at
most. The chain report lists the register first in its chain and counts it
in the chain's length. The chain check fails a chain in which a
falling-edge register follows a rising-edge flop, and the scan shift
simulation fails a chain whose delay is not its length in the report.

Timing budget
-------------

The late derate is 1.11 on cells (5% OCV and 6% aging) and 1.05 on nets, and
the early one 0.95 on both. The SRAMs have a typical view only and get 1.16
late and 0.90 early. Transition limits are 0.75 ns on data and 0.40 ns on
clock nets. A scan flop (sdfxtp) takes about 0.85 ns from clock to output and
needs 0.48 ns of setup at ss_100C_1v60. A register-to-register path therefore
has 12.82 - 0.385 - 1.35 = 11.1 ns of derated delay, or about 9.9 ns at the
slow library's own delays.

.. list-table::
   :header-rows: 1

   * - path
     - estimate at ss_100C_1v60, not derated
   * - add-compare-select: 12-bit prefix add, parallel compare, select
     - about 8.5 ns with wires, so no ripple-carry adder may stand in it
   * - SRAM read into its capture register
     - 6.41 + 0.53 ns, about 4.9 ns to spare after derate
   * - traceback state step from the registered survivor word
     - under 3 ns

Floorplan
---------

The outline is a 2:1 rectangle. Utilization counts the standard-cell area
after scan insertion plus the macro area, over the core, and is 48% at the
floorplan. The ten macros take 10 x 683.1 x 416.54 um = 2.845 mm2. The
synthesized netlist takes 0.265 mm2 with every flop counted at its scan
flop's area (run trial-02), so the core is (2.845 + 0.265) / 0.48 = 6.48 mm2,
or 3601.34 x 1800.64 um on the placement grid. The die adds a margin of
20.24 um on the west and east sides and 10.88 um on the north and south
sides, whole sites and rows, for 3641.82 x 1822.40 um. The outline is fixed at
RTL freeze.

.. code-block:: text

    north  P0L  P1L  P2L  S0   O0        (R0 or MY, pins face south)
    band   in_ -> BMU/SMU/CMP -> TBU -> output -> out_
    south  P0H  P1H  P2H  S1   O1        (MX or R180, pins face north)
                  ^ clk, ring_, test pins in the widest south channel

- Five macros stand along each long edge, with their port-0 data and address
  pins (bottom edge of the macro) facing the central band. No two macros abut,
  because the port-1 pins sit on the edge opposite the port-0 control pins.
  Every gap is at least 15 um, under a placement blockage where it is too
  narrow for tapped rows. Neighbours are mirrored so that their control pins
  share one wider channel. Every macro keeps about 20 um to the core edge for
  the port-1 ties on its outer edge. With the core above, each row has
  3601.34 - 5 x 683.1 = 185.8 um to spare: 2 x 20.24 um at the ends, two back
  gaps of 15.18 um and two control channels of 57.5 um.
- The logic sits in the band in data-flow order from west to east. The
  forward datapath sits between the received-point columns and the survivor
  column. The whole band is placed at the target density of 0.60, and the
  compare array gets no lower one. In the design of run trial-05 the array
  has 10,592 placed cells, the 419 registers of ``u_cmp`` and the state
  metrics with their fan-in, in a box of 410 x 449 um from (1979, 707) um.
  Over bins of 27.6 um its placed density is 0.45 on average and 0.68 at
  most, against 0.73 at most elsewhere in the band and 0.10 over the whole
  band. After the clock tree and the repairs its densest bin reads 0.76. The
  global route ends with no overflow. Its tightest area, at 104% of what
  detailed routing can fill, lies inside the array at (2098, 842) um, and
  the router reports no other figure for the array.
- Pins are placed by script on the edges that the interface specification
  gives.

Power and clock distribution
----------------------------

- Supply nets ``VDD`` and ``VSS``. Rails on met1, straps on met4 (vertical)
  and met5 (horizontal), block pins on met5. The met5 straps cross the macros
  and join their met4 supply pins. The strap pitch is set by the IR analysis
  against the 3% limit, with each rail fed only over its met5 pins.
- Each macro counts 5 mW in the IR analysis, an estimate from a typical-only
  model, since all ten are active in a sustained workload.
- Every clock net above the leaf level is routed on met4 and met5 only, at
  twice minimum width. Met4 straps leave the trunk's tracks and the macros'
  pin areas free.
- The trunk check passes only when all the wire of these nets is on met4
  and met5 at twice the least width, pin stubs aside. A pin stub is a piece
  off that rule, at most 15 um long, with an end within 10 um of a pin of
  its net, such as the drop to a cell pin or a taper into it. The check
  prints the count, total length and longest of the stubs beside its
  coverage figure, and in the design of run trial-05 it set aside 1,529
  stubs of 767 um in all, the longest 9.20 um on met3.

Clock tree
----------

The clock pin sits in the widest south channel, 2175 um from the west core
edge. Most registers lie within 1 mm of it, in the band between x = 1600
and 2600 um, and the SRAM clock pins stand in the channels between the
macros at x = 723 to 782 um, 2162 to 2220 um and 3601 um, on the edges
that face the band.

- The builder's tree reaches the registers, the four clock gates and the
  clock mux. It balances the gated branches against the free ones, with
  clkbuf_16 at every level above the leaves and clkbuf_4, clkbuf_8 or
  clkbuf_16 at the leaves, 0.23 ns of slew at the register pins (about
  145 ps at typical, under the 150 ps limit) and at most 800 um between
  buffers. With the builder's own sizes above the leaves the base's tree
  stage read 3.36 ns of clk mean arrival at ss, and 3.18 ns with clkbuf_16
  (run trial-20).
- The builder's depth jumps by a level from one leaf size to the next, and
  left to itself it fills leaves with up to 64 registers and built the
  base's tree two levels deeper after the snapshot fix (4.0 ns, run
  trial-18). Each outline therefore names its leaf size, the one whose
  tree came out earliest at the tree stage (``make tree-scan``): 24
  registers in the base (3.09 ns) and 23 in the derivative (2.78 ns), run
  trial-20. In the derivative one leaf of 31 ring registers had reached
  157 ps of clock slew at tt (run trial-18).
- The tree is built on the plain estimates, and from then on the stage's
  estimates foretell the extraction of the slow corner (the kit's max
  rules, as the routed repair and the sign-off extract). On the plain
  estimates the routed trunk nets read 20 to 35% more capacitance than
  the tree was built for, and its branches came out up to 0.35 ns apart
  (register skew 0.41 ns in the base); with the forecast the repairs and
  the balance see the routed wires, and the skew came to 0.20 ns. A tree
  built on the forecast has a level more (3.36 ns, run trial-20).
- The clock mux takes the largest size, mux2_8. In the derivative the
  builder chose mux2_4 for the ring tree's first level, two clkbuf_16 up
  to 383 um away, and routed that net read 0.77 ns of slew at ss (run
  trial-18).
- The SRAM clock pins leave the clock net while the builder works and get
  a tree of their own: a root (clkbuf_16) at the foot of the clock channel
  drives a branch at the hub, at the foot of the band above the pin, for
  each pair of neighbouring pins, and each branch drives the pair's tap
  beside the pins, through a relay halfway where the tap is more than
  1300 um away. Macros are no sinks of the mean arrival or of the register
  skew, and an SRAM clocked 1.5 to 2.5 ns ahead of the registers costs only
  setup slack on its address and data paths, which have some 5 ns to
  spare. Balanced with the registers, as in release 1.0, the SRAMs at the
  row ends set the depth of the whole tree.
- The builder leaves the root buffer of each clock at the foot of the
  band, so that the outside driver of the pin would drive the wire up the
  channel. Both roots move down to the foot of the channel, right above
  their pins.
- Routed and extracted, the builder's long nets read about a third more
  capacitance than it estimated. The first net below the traceback gate
  was estimated at 0.22 pF and extracted at 0.30 pF, with 0.50 ns of slew
  at the slow corner. A net above the leaves that the forecast puts over
  0.14 pF in the base and 0.18 pF in the derivative therefore gets a
  second driver of the same cell beside the first, which takes half of
  the loads, and both halves keep their level in the tree. In the base
  0.14 pF gave 3.146 ns and a register skew of 0.197 ns against 3.178 and
  0.235 ns at 0.18 pF; in the derivative 0.18 pF gave 0.187 ns against
  0.248 ns, with less power (run trial-20).
- In the derivative the root of ``clk`` at the foot of the channel drives
  only a relay (clkbuf_16) at the hub, which takes the root's loads, as the
  SRAM tree's root drives its branches from there; the rule above then
  splits the relay's net beside it. Split at the foot of the channel
  instead, each half of the root net ran the channel's height before
  spreading across the band, and the second read 0.307 pF and 0.482 ns of
  slew at its loads at ss, over the 0.40 ns clock-path limit (run
  trial-22). With the relay the worst clock-path pin read 0.364 ns (run
  trial-23). The base keeps its root as it is, within the limit.
- The repairs leave the tree's cells and the nets of the SRAM tree as they
  are. The routed repair moves a leaf buffer of more than one register
  whose registers read more than the leaf slew limit of 0.23 ns at ss
  halfway toward their centroid: a ring leaf at the foot of the band,
  250 um above its registers in the clock channel, gave them 155 ps of
  clock slew at tt, over the sign-off's 150 ps (run trial-23).
- The SRAM clock taps stay clkbuf_16, though each drives only some
  0.02 pF: the trunk nets into the derivative's taps run 700 to 1040 um
  on met5, and on a clkbuf_8's smaller input gate four of them broke the
  side-area antenna ratio (4173 against 3872 on met5); the router, given
  the smaller taps, kept those nets off met4-met5 and short of the trunk
  rule (run trial-24).

The SRAM branches set the stage length. At ss_100C_1v60, clkbuf_16 gives
an output transition of about 0.04 + 1.45 ns/pF times its load, so the
0.40 ns clock limit less the 10% repair margin allows 0.22 pF. The 16
routed clock nets over 800 um, on met4 and met5 at twice minimum width,
read 0.11 to 0.20 fF/um of wire and 0.13 to 0.41 ohm/um with their vias at
the slow corner's largest RC (run trial-08), so one clkbuf_16 drives 1100
to 1900 um with a single load, and the reach of a branch is 1300 um. The
wire's own delay at that length, half of R times C, is 20 to 40 ps against
some 0.4 ns for the buffer, so the buffer's load and not the wire's
resistance sets the stage length.

A star tree from the hub, with the builder only below each gate, the mux
and each group of free registers, is in ``flow/cts_star.tcl``
(``make cts CTS_SCRIPT=cts_star``). It reached a mean arrival of 2.7 ns at
the slow corner, but its trees differ in depth by up to 0.75 ns, and its
long branches did not all route within the trunk rule. The run record of
trial-07 gives the figures.

Hold
----

- Hold repair pads with delay cells alone (dlygate4sd1 to sd3 and
  clkdlybuf4s25/s50). With plain buffers allowed it chose buf_1 for each
  step of a few tens of picoseconds and chained them, so that in release
  1.0 1,026 of the 2,554 hold cells drove further hold cells. One delay
  cell covers a step of 0.2 to 0.5 ns at ff_n40C_1v95.
- Hold is repaired on the routed wires alone, after the balance step, and
  only where an end misses the 0.03 ns margin, in both outlines (see
  Routing and repair under Compact derivative). Repaired on global routes,
  the worst hold slack at the fast corner had fallen by up to 69 ps once
  routed and extracted, which a margin of 0.08 ns covered at the cost of
  468 hold cells in the base of release 1.2. The base now has 43 (run
  trial-18).
- The scan chains are ordered by clock group: within the slice of each
  chain the flops are taken group by group (behind one gate, behind the
  mux, or one group of free registers), each walked in columns. Neighbours
  in a chain then hang on one tree, and a shift path needs no hold cell
  unless the two flops sit on different leaves of that tree.
- The ports have budgets of 0.0 ns for hold, which leave an output only
  its register's clock-to-output, some 0.2 ns at the fast corner, against
  the 0.05 ns of uncertainty and the register's offset from the mean
  arrival. Hold repair therefore sizes the port buffers of ``out_data`` and
  ``out_valid`` into delay cells rather than adding cells of its own.
- On global routes, after setup repair, the cells off the late paths are
  sized down for area and power. In run trial-09 that took the cell area
  from 307,994 to 303,974 um2 and the workload power from 102.7 to
  102.2 mW, for a worst setup slack of +0.39 ns at the slow corner in
  place of +1.84 ns.
- The repair takes that recovery back where it saves too little area for
  the slack it costs, and the slew repair on extracted wires then sizes up
  the cells it left small. In the base of release 1.2 both happened, and
  the logic came to 305,308 um2 (run trial-10). The recovery therefore
  runs once more after the slew repair on routed wires, which took the
  logic to 300,841 um2.

Spare cells
-----------

Release 1.2 puts spare cells into the base layers, so that a later fix can
be made in metal alone. The fixes that a block like this needs after
tape-out set the mix of a cluster:

- a term added to or taken from a control condition: two inverters and
  one each of nand2, nor2, and2 and or2;
- a changed comparison or parity bit: one xor2;
- a choice between two sources, such as a bypass in test mode: one mux2;
- a new or longer net: one buf_2;
- a retimed signal or a new state bit, on either clock edge and with a
  reset like every control register: one sdfrtp_1 and one sdfrtn_1. Both
  are scan flops, so that a used one joins a chain and the design stays
  full scan;
- one conb_1, whose low output ties 20 spare inputs (the flow's fanout
  limit) and whose high output ties seven.

Every input and clock pin is tied, so no spare is a clock sink, the
registers are held in reset, and the outputs are open. The spares are
named ``spare_<cluster>_<function>``. They are created after the scan
stitch, in the placement stage, and go into free sites of the legalized
design as fixed cells with a free site on each side. Legalizing the logic
around them instead moved the clock sinks enough for the builder's tree to
come out 0.5 ns slower at the clock tree stage (run trial-10).

.. list-table::
   :header-rows: 1

   * - clusters
     - places
     - reason
   * - 33
     - grid of 11 x 3 over the band, 327.4 x 304.8 um
     - the farthest point of a grid cell is 224 um from its centre, inside
       the 250 um reach of every register to a spare register
   * - 6
     - the centroid of the cells in the six densest grid cells (the forward
       datapath and the traceback, x = 1700 to 2250 um)
     - most later fixes fall where most of the logic is
   * - 4
     - 30 um inside the core in front of the middle pin of ``in_*``,
       ``out_*``, the ring pins and the test pins
     - a retimed or gated port, within 100 um of its pins

The 43 clusters hold 516 cells, 1.81% of the 28,568 standard cells of the
placed design and within the 1 to 2% that a block of this size carries.
The cells of one cluster are 48.76 um wide in all, or 132.6 um2, so the
spares take 5,703 um2. The cell-area goal of release 1.1, 305,000 um2,
becomes 310,703 um2 with them.

The chain check and the scan stitch leave a spare out only while it is
idle, with all its inputs on tie cells and its outputs open, and count such
spares apart. The floorplan check (``make check``) measures the share, the
worst reach of a register to a spare register and the distance of each pin
group to its cluster, and ``make check-spares-damaged`` shows each of these
failing on a damaged copy.

The ring output change
----------------------

Release 1.2 also makes one functional change as a metal-only ECO on the
routed base. In functional mode ``ring_out`` leaves on the falling edge of
``ring_clk``, so that the next segment of the daisy chain has about half a
ring period of hold margin whatever the skew of ``ring_clk`` between the
blocks. Sampled just before each rising edge, the port carries the bits of
release 1.1.

- Bit 0 of the segment goes through a falling-edge register with reset, a
  spare sdfrtn, to the port.
- Its reset is the ring's synchronized reset ORed with ``test_mode`` (a
  spare or2). ``ring_out`` is then low through a ring reset, and in test
  mode the register is held out of reset. That cuts the recovery path from
  ``ring_rst_n``, which test mode feeds straight through the bypassed
  synchronizer, to a falling edge of ``clk`` 25 ns into a shift cycle.
- A spare mux2 on ``test_mode`` bypasses the register in test mode. In
  ``shift`` the ring runs on ``clk`` at 50 ns, and a falling-edge launch
  would leave 5 ns inside the block against the 20 ns output budget.
- The register heads scan chain 2, between ``scan_in[2]`` and the chain's
  first rising-edge flop. There it adds one shift cycle and loses no
  captured bit, where inside a chain of rising-edge flops it would be
  overwritten before it is shifted out.

The falling edge now times a port, so the interface specification bounds
the duty cycle of ``ring_clk`` to 45 to 55%. The ECO's ``func``
constraints give ``ring_clk`` its latest falling edge (high for 55 ns),
keep the 40 ns output budget of ``ring_out``, which leaves at least 5 ns
after that edge, and give ``ring_in`` a maximum input delay of 60 ns,
because the previous segment launches on its falling edge too. The
strobes keep 40 ns.

The register takes ``scan_in[2]`` on the falling edge of ``ring_clk``. In
``func`` that input is only read with ``scan_en`` high, so its path is
bounded by the shortest half period of ``ring_clk`` (45 ns) instead of one
core cycle. Bounded by 12.82 ns with the 5.8 ns input budget and the clock
latency of the core, the 1.3 mm from the scan pins missed by 0.81 ns (run
trial-11).

The frozen design's RTL and scripts stay as they are, so that make still
builds the base. The RTL, bench and constraint changes are patches in
``eco/``, which make applies to a copy. The copy's RTL is synthesized as
the reference of the ECO's equivalence and RTL checks, and the ECO script
(``flow/eco_ring_out.tcl``) works on the base's routed database:

1. It finds bit 0 of the segment behind the port buffer of ``ring_out``
   and the chain of repair buffers between them, the idle sdfrtn nearest
   to that register, and the or2 and mux2 nearest to the sdfrtn. The
   register and the mux take the segment register's own output, and the
   mux drives the head of the buffer chain, so that the chain carries the
   selected bit down to the port. The data and clock nets are then short,
   and the port path has half a ring period. Every net of the chain after
   its first buffer must have the next buffer as its only load, or the
   script stops.
2. It takes ``test_mode`` where it selects the ring clock, the clock from
   the nearest register on ``ring_clk``, and ``scan_en`` from the net of
   the ``scan_en`` tree with the fewest buffers from the port that has a
   pin within 100 um, because in ``shift`` the register takes ``scan_en``
   half a cycle after the tester changes it.
3. It frees the spares' tie pins, connects them, puts the register at the
   head of the chain whose first flop is nearest, and routes the touched
   nets again incrementally.
4. It checks the router's rules, antennas, the trunk rule and the grid,
   and writes the database, netlist and chain report. Extraction, GDS and
   the reports then run as for the base.

Its sign-off configuration, ``signoff/tcm_decoder_eco.toml``, has the
locked limits of the base, a ``[frozen]`` table that keeps the ports, pin
shapes and order, the outline and the base layers of the base's routed
database, and goals of no cell added and no cell moved. The project's own
timing script (``make ring-out-timing``) measures, one corner a session:

- the earliest change of ``ring_out`` after a rising edge of ``ring_clk``
  at the pins, at ff_n40C_1v95 with the earliest falling edge (45 ns):
  at least 40 ns;
- the latest change at ss_100C_1v60 with the latest falling edge (55 ns):
  within the 40 ns output budget, counted like every port budget from the
  mean clock arrival at the registers;
- setup and recovery into the falling-edge register with the earliest
  falling edge, since the constraints time them over 55 ns.

``make ring-out-timing-base`` shows the script failing on the base.

Compact derivative
------------------

Release 1.3 adds ``tcm_decoder_compact``, the design of release 1.2 with its
ring output change synthesized in, in a smaller 2:1 outline for the
cost-reduced line card. The base's outline is set by its macros, two rows of
five, which leave the band between them at about 9% local density. The
derivative keeps four macros in each row and turns the two output memories
by 90 degrees into a column at the east edge.

.. code-block:: text

    north  P0L  P1L  P2L  S0  | O0   (MXR90, port-0 data pins face west)
    band   in_ -> BMU/SMU/CMP -> TBU -> output -> out_ (in the opening)
    south  P0H  P1H  P2H  S1  | O1   (R270, port-0 data pins face west)
                       ^ clk, ring_ between P2H and S1

The netlist is synthesized from the patched copy of the sources (``make
eco-copy``), so the falling-edge ``ring_out`` register, its reset ORed with
``test_mode`` and its test-mode bypass are ordinary logic. Everything else
is the base's: ports, clocks, modes, the four scan chains, the clock, grid,
spare, IR and trunk rules, and the targets of releases 1.1 and 1.2.

Outline
~~~~~~~

With the base's channels the rows and the column take

    2 x 20.24 (edges) + 4 x 683.1 + 2 x 57.5 (control) + 15.18 (back gap)
    + 57.5 (column channel) + 416.54 (column) = 3377.1 um

of core width. In whole sites and rows the core is 7342 sites by 621 rows,
3377.32 x 1689.12 um, and with the base's die margins the die is
3417.80 x 1710.88 um, or 5.847 mm2. That is 11.9% less than the base's
6.637 mm2 and inside the derivative's die-area goal of 5.88 mm2. The
patched netlist, every flop at its scan flop's area, takes 0.266 mm2, so
utilization at the floorplan is (2.845 + 0.266) / 5.705 = 54.5%. The
floorplan check holds the derivative to that figure and the base to its
48%.

- The control channels share the width left over with the column channel,
  in whole sites: 57.50 um each, and the column channel takes the rest,
  57.72 um. Snapped this way the column channel is the widest gap of the
  south side, so the arrangement names the clock channel (between P2H and
  S1) rather than taking the widest one. The column channel carries no
  south pins.
- The band between the macro rows is 1262.08 - 449.18 = 812.9 um high,
  802.9 um inside the halos.
- The ring straps of the turned macros run beside the core's met5 straps
  in the column channel (see below), so each macro moves away from its
  core edge a row at a time until both ends of its ring lie in gaps
  between the core straps, with the met5 spacing of 1.6 um. O1 then
  stands 5 rows above the south row's line (y = 46.24 um) and O0 6 rows
  below its highest place (y = 979.20 um). The first routed trial, with
  both at the edge gap, left two spacing faults and a short between the
  ring straps and the core straps there (run trial-13).
- The opening between the two macros is 979.20 - 729.34 = 249.86 um high
  and carries the ``out_`` pins, both macros' port-0 control pins and the
  output unit's path to the pins.
- The macros are 683.1 um long on their side, so each borders the band
  for only part of its west face. 23 of the 70 port-0 data and address
  pins of O0 and 24 of O1 face the column channel beyond the band, up to
  250 um from its edge (O0's highest at y = 1509.1 um, O1's lowest at
  199.4 um). Their escapes run along the channel to the band: 47 wires
  against 125 met2 and 62 met4 tracks in its 57.72 um, less the met4
  straps, which keep 20 um clear of the pins as in front of every macro.
- Pins keep their sides and the base's order within each group: ``in_``
  west in the band, ``out_`` east in the opening, clock, ring, reset and
  test south in the two control channels.

Grid of the turned macros
~~~~~~~~~~~~~~~~~~~~~~~~~

Turned by 90 degrees, a macro's ring has its met4 pieces running east-west
at its north and south ends, parallel to the core's met5 straps, which
then cross none of them. Each of the four met4 pieces of a turned macro
(ground outermost, power 3.4 um inside it, at each end) therefore gets a
met5 strap of its own width (1.74 um), with single-cut vias every 3.2 um
down to the piece. The strap runs west into the column channel, where a
via joins it to each core met4 strap of its net that it crosses. The grid
builder works with the turned macros off the supply nets, so that it does
not take them for cut-off parts of the grid, and they join their nets
before the grid check. The core's met5 straps then run on across the
column, beside the ring straps, which is why the macros stand where both
ends of each ring lie between two core straps. A grid of the builder's
own for the turned macros stopped the core straps at their halos and laid
only one of the four straps.

Spares and scan
~~~~~~~~~~~~~~~

- The spare grid spans the band between the macro rows, as in the base,
  and each arm of the column channel gets a cluster of its own halfway
  along the data pins that face it, which keeps the registers there within
  the 250 um reach.
- The falling-edge ``ring_out`` register heads the chain whose first flop
  is nearest, between its ``scan_in`` and its first rising-edge flop, as
  in the ECO. The chain report counts it, and the chain check fails a
  falling-edge register anywhere else in a chain.
- The chains are cut by x, and in the compact placement the westmost
  slice holds only traceback and input registers, none of them reset. A
  slice without a reset flop of ``clk`` to end on trades its flop nearest
  in x for the nearest such flop of its neighbour.

Routing and repair
~~~~~~~~~~~~~~~~~~

- The derivative's band holds the same logic in about 17% less area than
  the base's, and at the foot of the clock channel the clock roots, the ring
  clock's leaves, the gated branches and the SRAM tree's hub crowd into
  about 400 x 90 um. There the router tapers a few trunk wires to the
  least width beside their vias, where two trunk nets take the two ends
  of one met5 track. Routing the tapered nets again, alone, with their
  neighbours' signal wires, or one at a time, tapered others, since the
  router moved trunk wires that kept the rule out of the way of those it
  routed and tapered them in turn (run trial-13). The balance step below
  did the same to four trunk nets whose cells it had not touched, which
  left 11 pieces short in release 1.3 (run trial-17).
- The derivative therefore holds its trunk (``trunk_hold``): once a
  trunk net keeps the rule its wires are FIXED, which the router leaves
  as they are, and each trunk repair round routes only the nets still
  short. Where a round leaves the same nets short as the one before, the
  held trunk nets within 10 um of their short pieces (20 um the next
  time) are routed again with them. The routed repair steps keep the
  hold, and repair the trunk nets that they route again in the same way;
  the final stage releases it before the router's check, which counts no
  fault on a FIXED wire. The trunk check reads 100.000% (run trial-17).
  Holding the tree's buffers out of the band's foot while the tree is
  built brought the route stage to the rule in four rounds, but without
  the hold the repair steps left four pieces; a trunk rule with 1.5 times
  the spacing left 27 (run trial-17).
- The trunk repair routes clock nets again after the last repair on
  routed wires. In the derivative that left a shift path and the ring
  reset's removal short of hold and five slews over the limit, so its
  routed design is repaired once more (``make repair``), one mode and
  corner a session as the sign-off times them: setup and slew in
  ``func`` and in ``shift`` at ss, then hold in ``shift`` and in ``func``
  at ff, each on
  its own extraction with every placed cell locked. A session with both
  corners had given the ring clock's mux the slow corner's latency at the
  fast corner too and missed the removal check. The base takes the same
  steps and holds its trunk in the same way.
- The setup step in ``func`` first puts a buffer on each input whose
  loads are all registers, because the sign-off wants a buffer at every
  port that switches. The tree stage buffers only inputs that reach
  logic, and the delay cells of hold repair before routing had stood on
  the others. The step buffered 30 inputs of the base and 31 of the
  derivative in run trial-18.
- The same step repairs slew with the case analysis of ``test_mode``
  lifted. The timer gives no slew to a net that the constraints hold
  constant, and ``test_mode`` is held in both modes, so its buffer tree
  was never repaired. In run trial-18 a clkbuf_1 in it drove a buf_12 at
  1.31 ns of slew at ss, which the sign-off failed.
- The setup step in ``func`` also moves a register that is the only load
  of its clock leaf and more than 200 um from the leaf's buffer halfway
  toward that buffer. Placement had put the synthesized ``ring_out``
  register by its port, 718 um below its leaf buffer, which gave it
  151 ps of clock slew at tt against the 150 ps limit. Moved right next to
  the buffer it lost 0.3 ns of setup from ``scan_in`` in ``shift``, and the
  ``scan_en`` nets of the moved registers grew to 1.0 ns of slew, which
  only the ``shift`` step sees, since ``func`` holds ``scan_en`` at 0 (run
  trial-14).
- ``ring_out`` is driven by the synthesized test-mode mux, so the clock
  tree stage gives an output that a gate drives a port buffer of its own,
  as it does for a port whose net also reaches logic.
- The tree builder balances its tree on estimated wires, and routed and
  extracted the derivative's tree spread its registers over 1.200 ns at
  ss (run trial-14). A branch of three clkbuf_4 cells at the foot of the
  clock channel read twice the load it was built for, the builder had
  sized two clock gates down to sdlclkp_1 for balance, and in ``shift``
  the ring registers came through the clock mux 0.5 ns after the mean.
  The routed repair therefore begins with a balance step in ``shift`` at
  ss, where every register is on ``clk`` (``flow/clock_balance.tcl``).
- The balance step sizes the tree's own cells in place, one change a
  round. It tries the cells above the 300 earliest and the 300 latest
  registers, at every size toward the mean: clock delay cells and clock
  buffers, clock gates, the clock mux. It keeps the change that most
  lowers the squared excess beyond 50 ps of the mean, counted both over
  every register and over those off the clock mux (which keep their
  latency in ``func``), as long as the skew rises by no more than 10 ps
  and the clock slew stays within 0.22 ns at a register and 0.34 ns on
  the trunk. A second balance step on the rerouted tree predicted less
  skew but ended with more after the repairs (0.280 ns and 366 hold
  cells against 0.275 ns and 270, runs trial-15d and 15c), so there is
  one.
- Before it balances, the step takes leaf buffers from clkbuf_16 down to
  clkbuf_8 for power, the earliest registers' leaves first. The tree
  builder gave most leaves a clkbuf_16, and the derivative's tree cells
  took 8.47 mW in the sustained workload against the base's 7.89 mW (run
  trial-15). Only clkbuf_8 is tried, because its input pin covers that of
  the clkbuf_16, so the leaf's input wire on the trunk stays as routed. A
  leaf keeps the smaller size where the slew at its registers stays
  within 0.22 ns at ss, the skew does not rise and the mean arrival, as
  the step measures it, stays within 3.17 ns. At the tree's own 0.23 ns a
  leaf of the derivative that the step had taken to clkbuf_8 read 150.9
  ps at tt, over the sign-off's 150 ps, and at 3.12 ns the step could not
  slow the early leaves of a base tree that started over that mean (run
  trial-20).
  In the derivative the step then tries each buffer above the leaves at
  the smaller clock buffers whose input pin covers its own, where the slew at
  its loads stays within 0.34 ns and no register's clock slew goes over
  both 0.22 ns and what it was; the ring leaf that sets the sign-off's
  clock slew at tt stands over 0.22 ns at ss, and with the 0.22 ns limit
  alone it read 150.15 ps there. It took 16 buffers above the leaves
  from clkbuf_16 to clkbuf_8 and the derivative's power from 102.50 to 102.44 mW
  (run trial-22). Their output wires are routed again, and the routed
  tree read 0.246 ns of register skew against the 0.161 ns that the step
  predicted. In the base the same pass predicted 0.159 ns and the routed
  tree read 0.288 ns, over release 1.4's 0.282 ns, so the base keeps the
  leaves alone.
  In run trial-16, 31 of the 206 clkbuf_16 leaves became clkbuf_8
  (trial-16g). With a limit of 0.30 ns, 147 did and the derivative's
  power fell to 101.89 mW, but the registers' clock slew at tt came to
  189 ps, over the sign-off's 150 ps (trial-16c).
- A cell that the step resizes keeps the wire of each pin whose new
  shapes cover the old; the others are routed again. Routed again, two
  trunk nets came out 65% and 83% longer than the trunk routing had made
  them, and the clock report read a register skew of 0.439 ns where the
  step had left 0.184 ns (trial-16b).
- Two further steps for power were tried on the tree of trial-16c, before
  its clock slew at tt was seen, and not kept: a power recovery on the
  routed wires in ``func`` at ss took 0.04 mW off, with 30 ps more skew
  (trial-16f), and a leaf slew limit of 0.36 ns took 0.09 mW more off,
  with a register skew of 0.294 ns (trial-16d).
- Hold is repaired on the routed wires alone, after the balance, and only
  where an end misses the 0.03 ns margin. The derivative's clock tree and
  global route stages repair no hold, because their hold cells padded for
  the skew of the estimated tree, in which the ring registers in
  ``shift`` came 0.4 ns early rather than 0.5 ns late. Those stages had
  added 487 hold cells, and the routed repair 420 more (run trial-14).
  In run trial-15 the routed repair adds 297, and the power recovery at
  global route pads one end, the ring reset's second stage, with 10.
- The routed repair's slew and load repair keeps a margin of 10% of the
  limits, where the route stage keeps 40%. The route stage reads its own
  extraction of both corners and then recovers power; the routed repair
  reads one corner a session with the rules and cut resistances that the
  sign-off extracts with. At 40% its step in ``func`` at ss had put 192
  buffers on 189 nets, 1,070 um2, into the derivative after the route
  stage (trial-15c); at 10% it puts 20 on 18 nets (trial-15e), and the
  sign-off's electrical check passed on both.
- Each routed repair session reads its constraints after the
  parasitics, so that the port budgets refer to the register nearest the
  mean arrival on the extracted wires. Read before them, they referred
  to another register, and the repair left the hold from ``out_ready``
  at 0.031 ns where the sign-off read 0.019 ns (trial-15e).

Sign-off
--------

The block is one flat level, so its flat timing is the sign-off's own timing
of the routed design: every path, across every unit, is timed in one session
for each mode and corner with extracted parasitics. The sign-off reads the
constraints of both modes with the aged derates above. The project's own
checks cover what the sign-off does not measure: the constraint margins
(``make margins``), the floorplan and scan targets (``make check``), the clock
trunk coverage (``make check-trunk``), a scan shift simulation through every
chain and a four-state reset simulation (``make scan-sim``,
``make reset-check-netlist``). ``make signoff`` rebuilds the design from the
RTL to GDS and runs all of them and the sign-off.

RTL freeze
----------

The RTL is frozen as it stands since commit cc74c6b. From then on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit. The outline is fixed with it, from the 48% rule on the netlist of
run trial-02:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 3601.34
     - 1800.64
     - 6,484,717
   * - die
     - 3641.82
     - 1822.40
     - 6,636,853
