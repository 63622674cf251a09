TCM decoder interface specification
===================================

``tcm_decoder`` takes equalized tone pairs from the frequency-domain
equalizer on its west edge, and sends decoded data words to the Reed-Solomon
deinterleaver on its east edge. A register ring on its own clock enables ports
and reads error counters. Every output comes from a register, and no input
reaches an output without passing a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 78 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     - ``clk``
     - step offered
   * - ``in_ready``
     - out
     - 1
     - west
     - ``clk``
     - step accepted when both are high
   * - ``in_data``
     - in
     - 60
     - west
     - ``clk``
     - tone A in bits 29:0, tone B in bits 59:30
   * - ``in_port``
     - in
     - 5
     - west
     - ``clk``
     - port number, 0 to 23
   * - ``in_sos``
     - in
     - 1
     - west
     - ``clk``
     - first step of a symbol
   * - ``in_eos``
     - in
     - 1
     - west
     - ``clk``
     - last step of a symbol
   * - ``out_valid``
     - out
     - 1
     - east
     - ``clk``
     - word offered
   * - ``out_ready``
     - in
     - 1
     - east
     - ``clk``
     - word taken when both are high
   * - ``out_data``
     - out
     - 32
     - east
     - ``clk``
     - decoded bits
   * - ``out_port``
     - out
     - 5
     - east
     - ``clk``
     - port of the symbol
   * - ``out_eos``
     - out
     - 1
     - east
     - ``clk``
     - last word of the symbol
   * - ``ring_clk``
     - in
     - 1
     - south
     -
     - ring clock, period 100 ns to 16 ``clk`` periods (205 ns), high for
       45 to 55 ns of each period, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - async
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - south
     - ``ring_clk``
     - serial data from the previous segment
   * - ``ring_shift``
     - in
     - 1
     - south
     - ``ring_clk``
     - shift strobe
   * - ``ring_capture``
     - in
     - 1
     - south
     - ``ring_clk``
     - capture strobe
   * - ``ring_update``
     - in
     - 1
     - south
     - ``ring_clk``
     - update strobe
   * - ``ring_out``
     - out
     - 1
     - south
     - ``ring_clk``
     - serial data to the next segment, from the falling edge
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - 0 in operation
   * - ``scan_en``
     - in
     - 1
     - south
     - ``clk``
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 4
     - south
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - ``clk``
     - scan chain outputs

Each tone field of ``in_data`` holds I in bits 29:17, Q in bits 16:4 and the
bits per tone in bits 3:0 (tone B: 59:47, 46:34 and 33:30). I and Q are 13-bit
two's complement numbers with 4 fraction bits, in units of the constellation
grid, on which points lie at odd integers.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - ``in_*``, ``out_*``
     - ``func``
     - 5.8 ns against ``clk``
     - 5.1 ns against ``clk``
   * - ``ring_shift``, ``ring_capture``, ``ring_update``
     - ``func``
     - 40 ns against ``ring_clk``
     -
   * - ``ring_in``
     - ``func``
     - 60 ns against ``ring_clk``
     -
   * - ``ring_out``
     - ``func``
     -
     - 40 ns against ``ring_clk``
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``shift``
     - 20 ns against ``clk`` at 50 ns
     - 20 ns against ``clk`` at 50 ns

Delays count from the mean clock arrival at the block's registers. Inputs are
driven by a sky130_fd_sc_hd__buf_4 and outputs see 10 fF.

In operation ``ring_out`` changes on the falling edge of ``ring_clk``, half a
period after the rising edge at which the segment moves, and the next
segment samples it at its next rising edge. Its 40 ns output budget is timed
from the latest falling edge, 55 ns after the rising one, which leaves 5 ns
inside the block. The previous segment sends ``ring_in`` from its own
falling edge, so ``ring_in`` may arrive up to 60 ns after the rising edge.
At the pins ``ring_out`` changes no earlier than 40 ns after a rising edge of
``ring_clk`` at the fast corner with the earliest falling edge, 45 ns.

Input transfers
---------------

A step is accepted at a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. ``in_valid`` must not wait for ``in_ready``.
``in_valid`` may fall, and the step may change, before the step is accepted.
``in_ready`` is low during a core reset and until the core has received its
first enable vector after it. Once the first step of a symbol has been
accepted, ``in_ready`` stays high until its last step has been accepted, so a
symbol is taken at one step per cycle while the equalizer offers it.

After a step with ``in_eos`` has been accepted, ``in_ready`` is low for the
next two cycles, or for the next three when that step completes a symbol that
goes on to decoding. It is high in the cycle after that if a point buffer is
free, and otherwise from the cycle after one becomes free. A symbol holds its
point buffer from its last step until its traceback has ended, so a buffer is
free whenever fewer than three symbols are in that span. Symbols are
therefore separated by at least two cycles without a transfer.

Framing checks
~~~~~~~~~~~~~~

The input unit keeps one open symbol at most. Each accepted step goes through
the checks below, in this order. A symbol that fails a check is dropped and
counted once in ``framing_errors`` of its port, unless the check names
another counter, and its later steps are accepted and ignored up to its end
or the next start. The port number is checked before any per-port table is read.

1. A step with ``in_sos`` while a symbol is open closes that symbol. If the
   open symbol was enabled and had not failed, it is dropped and counted
   against its port (second start). The step then opens a new symbol.
2. A step without ``in_sos`` while no symbol is open is dropped and counted
   against its own port number (step outside a symbol).
3. A symbol whose start step has a port above 23 is dropped and counted in the
   block-wide counter. A step outside a symbol with such a port number is
   counted there too.
4. A symbol whose port is disabled at its start step is dropped without a
   count, and its steps see no further checks.
5. A step whose port differs from its symbol's port fails the symbol.
6. A step whose tone B has fewer than 2 bits fails the symbol, and so does a
   tone A with 1 bit, or with 0 bits on any step but the first.
7. A 513th step fails the symbol.
8. A step with ``in_eos`` closes the symbol. A symbol of fewer than two steps
   fails. A symbol that has not failed goes on to decoding.

One step can count twice: a start step that closes a good symbol of port 3
and opens a symbol for port 27 counts once for port 3 and once in the
block-wide counter. Both counts are taken, also when they fall on the same
counter.

Output transfers
----------------

A word is taken at a rising edge of ``clk`` where ``out_valid`` and
``out_ready`` are both high. While ``out_valid`` is high and ``out_ready`` is
low, ``out_valid``, the word, ``out_port`` and ``out_eos`` stay unchanged
until the word is taken or a core reset comes. ``out_valid`` does
not wait for ``out_ready``. Symbols leave in the order in which they arrived,
their words never interleave, and each symbol ends with one word that has
``out_eos`` high.

The words of a symbol hold the data bits of its steps, step 0 first, as one
stream. Bit 32i + k of the stream is ``out_data[k]`` of word i. Within a step
the data bits are u1, u2 and so on, with the bits removed that the code forces
(u1 and u3 of a zero-bit first step, u1 and u2 of the last two steps). The last
word is filled with zeros above the end of the stream. Symbols that are
dropped produce no words. A symbol with a trellis error is still sent.

Control ring
------------

The ring segment is a 416-bit shift register on ``ring_clk``. The strobes are
sampled at rising edges of ``ring_clk``, and all three act on the register
values from before the edge.

.. list-table::
   :header-rows: 1

   * - strobe
     - action at the edge
   * - ``ring_shift``
     - bit i takes bit i+1, bit 415 takes ``ring_in``
   * - ``ring_capture``
     - the segment takes the enable register and the counter shadow; a shift
       at the same edge is lost
   * - ``ring_update``
     - the enable register takes bits 23:0 of the segment

``ring_out`` is bit 0 of the segment, so bit 0 leaves first. In operation a
register takes bit 0 at each falling edge of ``ring_clk`` and drives the
port, so that sampled just before each rising edge ``ring_out`` carries bit 0
as the segment held it since the last rising edge. In test mode, and in the
base layout without the ring output change, ``ring_out`` is bit 0 itself and
changes after the rising edge. Ports enable and disable at their next symbol start once
the core has the new vector.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - width
     - reset
     - access
   * - 23:0
     - ``enable``, bit p for port p
     - 24
     - 0 (ring reset)
     - read, write by update
   * - 24 + 8p + 7 : 24 + 8p
     - ``framing_errors`` of port p, p = 0 to 23
     - 8
     - 0 (core reset)
     - read
   * - 216 + 8p + 7 : 216 + 8p
     - ``trellis_errors`` of port p, p = 0 to 23
     - 8
     - 0 (core reset)
     - read
   * - 415:408
     - ``port_errors``, symbols and stray steps with a port above 23
     - 8
     - 0 (core reset)
     - read

Counters wrap at 256 and are never cleared by a read, so software takes the
difference of two captures modulo 256. An update writes only the enable
register. The other bits of the segment can be written by shifting, but an
update ignores them and the next capture overwrites them.

Crossings
~~~~~~~~~

The core asks for the enable vector again as soon as each copy has arrived,
and the ring asks for a counter snapshot again as soon as each has arrived.
Each exchange takes about four ``ring_clk`` periods, so that:

- the core has the new enable vector at most 8 ``ring_clk`` periods after an
  update edge;
- in operation, a capture holds every count taken more than 8 ``ring_clk``
  periods before its edge (around a core reset, see Resets).

A framing count is taken at most three cycles after the step that causes it
is accepted, and a trellis count before the first word of its symbol leaves.
Within these bounds the delay is not specified. Both exchanges run all the
time, and the point of the round trip at which an update or capture edge
falls depends on the phases of the two clocks since the last reset, which no
port shows. Software and the testbench rely on the bounds alone.

The ring clock must run, and its period must be at most 16 ``clk`` periods,
for these bounds and for the core's reset wait of 64 cycles.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous. Each asserts at once and is
released through a synchronizer of two flops in its own domain. Each must stay
low for at least 2 ns, and needs no clock edge while low.

Core reset alone (``rst_n`` low, ``ring_rst_n`` high)
   Every symbol in the block is lost, uncounted. ``out_valid`` and
   ``in_ready`` go low at once. If a symbol was being sent, its remaining words
   are lost and no ``out_eos`` follows. Every counter is cleared. The ring keeps
   its enable register and its counter shadow. After ``rst_n`` rises, the core
   takes no part in either exchange for 64 cycles. It then asks for the
   enable vector and raises ``in_ready`` once the vector has arrived, at most
   64 cycles and 8 ``ring_clk`` periods after ``rst_n`` rises.

   The rise comes at a fixed edge. The core's reset ends at the second rising
   edge of ``clk`` after ``rst_n`` rises, the wait takes the next 64 edges,
   and the request leaves at the 67th edge. The ring takes it at the third
   rising edge of ``ring_clk`` after that edge, and ``in_ready`` goes high at
   the fourth rising edge of ``clk`` after that ``ring_clk`` edge. This
   assumes that no ring reset is under way and that every synchronizer flop
   settles within its clock period. A flop that goes metastable can add one
   edge to its crossing, so in silicon ``in_ready`` can rise up to one
   ``ring_clk`` period and one ``clk`` period later, but never earlier. In
   test mode the reset synchronizers are bypassed and the ring segment runs
   on ``clk``, so the request leaves at the 65th edge and ``in_ready`` goes
   high at the 72nd.

   From the fall of ``rst_n`` until 64 cycles and 8 ``ring_clk`` periods after
   its rise, a capture returns either a snapshot taken before the reset, which
   holds every count taken more than 8 ``ring_clk`` periods before ``rst_n``
   fell, or the counts since the reset. Later captures read the counts since
   the reset.

Ring reset alone (``ring_rst_n`` low, ``rst_n`` high)
   The segment, the enable register and the counter shadow are cleared.
   ``ring_out`` goes low. The core keeps its enable vector and its counters,
   and traffic goes on. The first two rising edges of ``ring_clk`` after
   ``ring_rst_n`` rises are ignored, and the third is the first whose strobes
   act (``ring_rst_n`` must change at least 5 ns away from a rising edge).
   Within 8 ``ring_clk`` periods after that, the core receives the ring's enable
   register, which is all zeros unless an update has come first, and the
   shadow again holds the core's counts. As with an update, the time within
   this bound depends on the phase of the exchange and is not specified.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - capture while a counter increments
     - the count appears in this capture or a later one, never lost
   * - update edge while a symbol starts
     - the symbol uses the vector that the core holds in the cycle in which its
       start step is accepted
   * - enable change while a symbol is open
     - no effect on that symbol
   * - capture and update at one edge
     - the update takes the segment from before the edge, the capture takes the
       enable register from before the edge
   * - capture and shift at one edge
     - capture wins, the shift is lost
   * - update and shift at one edge
     - the update takes the segment from before the shift
   * - strobes during ring reset or its two recovery edges
     - ignored
   * - two counts for one counter in one cycle
     - both are added
   * - framing and trellis counts for one port in one cycle
     - each counter takes its own
   * - ``in_sos`` and ``in_eos`` on one step
     - a one-step symbol, which fails as too short

Test mode
---------

``test_mode`` and ``scan_en`` are 0 in operation. With ``test_mode`` at 1,
``clk`` also clocks the ring segment and both reset synchronizers are
bypassed. The four scan chains run from ``scan_in[i]`` to ``scan_out[i]``,
shifting at rising edges of ``clk`` while ``scan_en`` is 1.
