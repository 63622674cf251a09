trial-05: sign-off with the RTL check proved register by register
===================================================================

``make signoff`` in a clean checkout of commit e2f65c5. Since trial-04 the
synthesis names array bits as the sign-off's RTL reader does, the routed
stages extract each corner in OpenROAD, the bench checks ``in_ready`` at its
exact edge after every core reset, and the locked limits hold the die area
as a goal. The layout took 5 minutes and the sign-off 35
minutes with 8 cores. The project's own checks passed first:

.. code-block:: text

   trunk: 225 clock nets above the leaf level, 37069.49 um of wire, 100.000% on met4-met5 at 2 times the least width
   trunk: 1529 pin stubs set aside, 766.82 um in all, the longest 9.20 um on met3 in clknet_0_clk
   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside (table in build/layout/final.trunk.rpt)
   PASS func: derates 1.11/1.05 late, 0.95 early, SRAM 1.16/0.90, transitions 0.75 and 0.40 ns, uncertainty 0.385/0.05 ns, clk 12.82 ns
   scan shift PASS: 4 chains, 5141 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns

The sign-off's summary:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 813 s
   PASS  electrical   19 of 19 items passed, 900 s
   PASS  slack        48 of 48 items passed, 901 s
   PASS  clocks       13 of 13 items passed, 987 s
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  lvs          10 of 10 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 2062 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

RTL check without the retimed entry
-----------------------------------

Run without the ``[[retimed]]`` entry, the RTL check failed on the routed
design of trial-04:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 151 s
           fail registers: 439 of 5178 registers' next states differ from the RTL: u_bmu.valid[0], u_bmu.valid[1], u_bmu.valid[2], u_bmu.valid[3], u_bmu.valid[4] and 434 more
           note: 2 registers of the RTL have no partner: u_tbu.chosen_x[0][0], u_tbu.chosen_x[1][0]

No synthesis step had changed a next-state function. The equivalence checker,
with registers paired one to one, proved the synthesized, placed and routed
netlists of trial-04 equal to the RTL. The check's RTL reader packs an array
that is reset as a whole into one vector with element 0 in the high bits, so
its ``u_bmu.valid[0]`` is the output stage, while synthesis named element i
``valid[i]``. The check pairs registers by name, so every bit of
``u_bmu.valid`` and ``u_tbu.valid`` met its mirror image, and every register
that reads them (state metrics, compare levels, decisions, traceback state)
differed too: exactly the 439 points.

Synthesis now names the bits of such arrays as the reader does. Rows of
arrays that only constant indexes reach were then still joined, which the
reader keeps apart (224 points failed), so synthesis no longer joins them
either, and every register is still kept by name and polarity. The settings
are described in the tools' README. The check now proves every register,
with no random runs:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 813 s
     pass ports  the same port bits as the RTL
     pass outputs  41 of 41 outputs proved equal to the RTL
     pass registers  5157 of 5157 registers' next states proved equal to the RTL
     pass clocks  5141 of 5141 registers' clocks and edges proved equal to the RTL
     pass resets  5141 of 5141 registers' resets and sets proved equal to the RTL
     pass macros  590 of 590 macro inputs proved equal to the RTL

.. list-table::
   :header-rows: 1

   * - figure
     - trial-04 synthesis
     - trial-05 synthesis
   * - synthesized cells, flops
     - 24,930, 5,141
     - 23,172, 5,141
   * - placed standard cells, worst setup slack (ideal clocks)
     - 29,666, +1.766 ns
     - 28,039, +1.177 ns
   * - routed standard cells
     - 33,566
     - 32,220
   * - rtl check
     - fails without the entry (439 registers)
     - passes, 5,157 of 5,157 registers proved

The placed slack of trial-04's synthesis was taken with this session's flow
before the change, on the same floorplan.

Surviving mutants
-----------------

The bench now checks, in every run, that ``in_ready`` rises at the exact
edge that the interface specification gives after each core reset (the
fourth ``clk`` edge after the third ``ring_clk`` edge after the 67th ``clk``
edge from the reset's release), and the ``resets`` run ends with seven core
resets swept across the ring clock's phase. This catches mutant 19 (first
reset synchronizer stage stuck at 1) in ``resets`` and mutant 110 (enable
request inverted) in every run. A bench fault was found on the way:
``ring_load`` left the shift strobe on, so the port-7 disable during a reset
had never taken effect. The bench also checks the exact ``in_ready`` gap after
a closing step.

Mutants 2, 15 and 92 change no output under any input. ``make
mutant-proofs`` (in CI) proves each at the unit where it sits and shows a
control mutant failing:

.. list-table::
   :header-rows: 1

   * - case
     - change
     - expected
     - result
   * - mutant 2
     - ``symbol_live`` never reset
     - equal
     - proved equal in 0.5 s
   * - control 2
     - ``symbol_open`` never reset
     - different
     - shown different in 0.3 s
   * - mutant 15
     - bank 0 reads on every read
     - equal
     - proved equal in 3.5 s
   * - control 15
     - the same, without bank separation
     - different
     - shown different in 0.5 s
   * - mutant 92
     - ``capture[1]`` loads every cycle
     - equal
     - proved equal in 1.1 s
   * - control 92
     - read select one cycle early
     - different
     - shown different in 0.2 s

- Mutant 2 leaves ``symbol_live`` without reset. It is read only while
  ``symbol_open`` is set, which is reset and rises only on a start step, and
  every start step writes ``symbol_live`` first. The proof on ``tcm_input``
  is complete.
- Mutant 92 loads the survivor's second capture register every cycle. No
  SRAM pin changes, and the traceback takes the read data only two cycles
  after a read, when both designs hold the same word. The proof takes a
  wrapper that shows ``rd_data`` only then, with the SRAMs as paired black
  boxes.
- Mutant 15 adds reads of bank 0 while bank 1 is read. No write is added,
  and a cycle that takes bank 0 data follows a real bank 0 read. The proof
  holds under the restriction that a bank is never read while it is being
  written (a 4-word RAM model), and fails without it (control 15). The
  restriction follows from the sequencer, which starts forward pass k+2 only
  after traceback k has ended.

For 15 and 92 two steps are argued and not proved at the whole design: the
sequencer's bank separation, and that the traceback ignores its input outside
valid cycles (the checker gave no answer on the latter after 413 s). The
three stay listed as survivors. The mutants check gave
93.3% of the draw over all modules and 95% in control logic (90% and 90% in trial-04), with 2, 15 and 92 as its only survivors.

Clock tree
----------

The trial-04 record gave the clock latency of 4.24 ns as a typical-corner
figure. It was the slow corner's. At typical the mean arrival was 2.33 ns.

The four clock gates of the RTL drive 1,231 registers (forward units),
1,119 (traceback), 378 (drain) and 392 (ring snapshot), each through a tree
of three or four levels of its own, and sit near the centre of their
registers. The clock mux of the ring stands beside the clock pin at the foot
of the band and drives the ring's registers through four levels, which puts
``ring_clk`` at 2.27 ns at the slow corner. On the tree of trial-04, traced
from the port to the registers, a free register such as
``u_sequencer.drain_steps[3]`` had 13 buffers above it, four of them stacked
at one spot (2998, 718) um as delay. The forward gate had seven buffers
above it, three stacked beside it, and four levels below it for its 1,231
registers. The padding shows that neither branch sets the latency. The path
that does is the one to the SRAMs at the ends of the rows: 12 buffers from
the clock pin at x = 2175 um to ``u_points.u_high_0`` at the west end, about
2.1 mm away, spaced 250 to 350 um along the band, with no padding. The tree
builder joins clusters in twos to fours across this distance, and each stage
costs 0.25 to 0.45 ns at the slow corner under the 0.23 ns slew aim, which
keeps the clock pins' slew at typical under the 150 ps limit.

Copies of the clock gates were tried: each gate's registers were split into
clusters of 40 by their places, with a copy of the gate for each (75 copies).
The builder's own estimate of the latency rose from 3.68 to 5.47 ns, with
16 to 20 levels, and with the copies left without a tree of their own it
still gave 4.69 to 4.89 ns. The gates were therefore kept as they are.

At typical the latency meets the aim of 2.5 ns. What holds it at 4.27 ns at
the slow corner is the distance from the clock pin, which the interface
specification fixes, to the SRAMs at the ends of the rows.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-04
     - trial-05
   * - clk mean arrival at ss
     - 4.24 ns
     - 4.26 ns
   * - clk mean arrival at tt
     - 2.33 ns
     - 2.34 ns
   * - clk mean arrival at ff
     - 1.56 ns
     - 1.56 ns
   * - clock skew, port skew (ss)
     - 0.343 ns, 0.189 ns
     - 0.228 ns, 0.129 ns
   * - clock slew at typical, clock power
     - 145.7 ps, 8.21 mW
     - 140.7 ps, 7.89 mW
   * - hold cells
     - 2,112
     - 2,554
   * - worst setup / hold at ss, both modes
     - +1.267 / +0.494 ns
     - +1.376 / +0.177 ns
   * - worst setup / hold at tt, both modes
     - +2.672 / +0.185 ns
     - +2.774 / +0.125 ns
   * - worst setup / hold at ff, both modes
     - +3.126 / +0.075 ns
     - +3.170 / +0.048 ns

The hold cells are 2,554 in trial-05 (2,112 in trial-04): 1,026 of them feed
further hold cells, 783 a register's D pin, 496 a scan input, 224 other logic
pins and 25 output ports. The worst hold paths launch from registers on
early branches and capture on late ones, 0.25 ns apart at the fast corner.

Flow against sign-off
---------------------

In trial-04 the flow's last view read setup +0.971 ns at slow and hold
+0.009 ns at fast, against the sign-off's +1.267 and +0.075 ns. Two causes
were found. The flow extracted both corners with the slow rules, and the
place-and-route tool's own extractor read 9% more capacitance than the
sign-off's OpenROAD extraction from the same rules and routes (290.6 against
266.8 pF in all, 26% more on the clock nets), which timed the clock 0.37 ns
later at slow. Timed with the sign-off's own SPEF, the flow gave a mean clock
arrival of 4.242 ns against the sign-off's 4.241.

The routed stages now extract in OpenROAD, with the max rules for the slow
corner and the min rules for the fast one and the kit's via resistances, and
the last repair (slew and load after detailed routing) and the final reports
read those. ``make final-timing`` times each mode and corner in a session of
its own, as the sign-off does:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow / sign-off (ns)
     - hold, flow / sign-off (ns)
     - worst slew slack, flow / sign-off (ns)
   * - func, ss_100C_1v60
     - +1.376 / +1.376
     - +0.177 / +0.177
     - +0.015 / 0 pins over
   * - func, tt_025C_1v80
     - +2.774 / +2.774
     - +0.125 / +0.125
     - +0.180 / 0 pins over
   * - func, ff_n40C_1v95
     - +3.170 / +3.170
     - +0.048 / +0.048
     - +0.247 / 0 pins over
   * - shift, ss_100C_1v60
     - +19.029 / +19.083
     - +0.177 / +0.177
     - +0.015 / 0 pins over
   * - shift, tt_025C_1v80
     - +22.681 / +22.681
     - +0.125 / +0.125
     - +0.180 / 0 pins over
   * - shift, ff_n40C_1v95
     - +23.226 / +23.226
     - +0.048 / +0.048
     - +0.247 / 0 pins over

Setup and hold agree to the picosecond, but in shift mode at the slow
corner, where the flow reads 54 ps less. Those paths start at input ports,
whose budgets count from the register nearest the mean clock arrival, and
the two sessions pick different registers of nearly the same mean arrival
but different late arrival. The flow's slew slack is against the SDC's
limits on every pin, and its worst is at the clock buffer
``clkbuf_12_6__f_clk`` (0.385 ns of the 0.40 ns clock limit at slow). The
sign-off reports pins over its limits only, and holds the listed SRAM
address and mask pins to the constraints' 0.75 ns.

Density of the band
-------------------

The plan held the compare array at a lower local density than the rest. The
layout never did. ``make density`` finds the array through the fan-in of the
``u_cmp`` and state-metric registers and measures bins of 27.6 um:

.. code-block:: text

   density of build/layout/place.odb: bins of 27.6 um from the core corner, taps counted, fill left out
   compare array: 10592 cells (419 registers, 10173 in their fan-in), 68059 um2, box (1979.38 707.20) (2389.70 1156.00) um
                              band  compare array   rest of band
   peak                      0.733          0.679          0.733
   mean                      0.104          0.448          0.083
   bins over 0.60              204             37            167
   peak bins (lower-left corner): compare array (2228.24 894.08) um, rest of band (1786.64 1059.68) um
   density of build/layout/final.odb: bins of 27.6 um from the core corner, taps counted, fill left out
   compare array: 10843 cells (419 registers, 10424 in their fan-in), 70120 um2, box (1979.38 707.20) (2389.70 1156.00) um
                              band  compare array   rest of band
   peak                      0.991          0.761          0.991
   mean                      0.113          0.471          0.091
   bins over 0.60              324             65            259
   peak bins (lower-left corner): compare array (2255.84 756.08) um, rest of band (2173.04 452.48) um

The plan now gives these figures. The global route ended with no overflow.
Its tightest area, at 104% of what detailed routing can fill, lies inside
the array at (2097.6, 841.8) to (2125.2, 869.4) um (in trial-04 it was 108%
at the port-0 pins of P1H). The router reports that one area only, so no
other gcell of the array was measured.

.. image:: trial-05-density.png

Worst paths
-----------

From the sign-off's reports (``flow/path_summary.py``):

.. code-block:: text

   func/ss_100C_1v60/setup.rpt
     slack 1.376 (clk): u_tbu.g_tone[0].u_metric.y_magnitude[0]$_DFF_P_ -> u_tbu.sliced_y[0][46]$_DFF_P_
       launch clock 4.662 ns, capture clock 3.987 ns
       largest stages: _22357_/SUM fa_1 1.290, _22398_/SUM fa_1 1.157, _22373_/COUT fa_1 1.009
     slack 1.381 (clk): u_tbu.g_tone[0].u_metric.y_magnitude[0]$_DFF_P_ -> u_tbu.sliced_y[0][38]$_DFF_P_
       launch clock 4.662 ns, capture clock 3.986 ns
       largest stages: _22357_/SUM fa_1 1.290, _22398_/SUM fa_1 1.157, _22373_/COUT fa_1 1.009
     slack 1.402 (clk): out_ready -> u_output.out_data[12]$_DFFE_PN0P_
       reference register of the input budget 4.588 ns, capture clock 3.956 ns
       largest stages: port_buffer5516/X clkdlybuf4s25_2 0.665, _20059_/X o21ba_2 0.604, _20574_/X a22o_1 0.458
   func/ff_n40C_1v95/hold.rpt
     slack 0.048 (clk): u_ring.enables[14]$_DFFE_PN0P_ -> u_input.step_enables[14]$_DFF_P_
       launch clock 1.427 ns, capture clock 1.674 ns
       largest stages: u_ring.enables[14]$_DFFE_PN0P_/Q sdfrtp_1 0.208
   shift/ff_n40C_1v95/hold.rpt
     slack 0.048 (clk): u_ring.enables[14]$_DFFE_PN0P_ -> u_input.step_enables[14]$_DFF_P_
       launch clock 1.427 ns, capture clock 1.674 ns
       largest stages: u_ring.enables[14]$_DFFE_PN0P_/Q sdfrtp_1 0.208

The two worst setup paths run from a tone metric's magnitude register in
the traceback unit through three ripple stages of ``fa_1`` full adders
(1.29, 1.16 and 1.01 ns) to the sliced point, and start on a late branch
(4.66 ns against a capture at 3.99 ns). Faster adder cells or a carry-select
split there would give this group some 2 ns, but with +1.376 ns left no
change was made. The third starts at ``out_ready``, whose port buffer is a
delay cell put there by hold repair (0.67 ns).

The worst hold path in both modes is ``u_ring.enables[14]`` to
``u_input.step_enables[14]``, a direct wire with no hold cell, launched at
1.43 ns and captured at 1.67 ns at the fast corner. It points at the tree's
skew between branches, which is where the hold cells go.

Not run or not met
------------------

- The density rules of the DRC deck were not run.
- The SRAMs are black boxes inside DRC and LVS, and their timing, power and
  the IR drop rest on their typical-only view.
- Mutants 2, 15 and 92 survive, with the proofs and arguments above.
- Only the router's tightest area was measured inside the compare array.
- The trellis equations were not compared with the standard's figures,
  which are not on this machine.

.. image:: trial-05-final.png
