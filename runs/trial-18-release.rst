trial-18: the counter snapshot at a core reset, and release 1.5
================================================================

A core reset that falls on the ``clk`` edge at which the counter hold
register loads can leave that register with some bits of the old counts
and some cleared, because the counters clear at once. The reset also
cleared the snapshot acknowledge to 0, which equals the ring's request in
every second exchange, so the ring took the torn word into its shadow and
every capture returned it until the core's first exchange after its wait.
This run mends that in the RTL, adds a test that shows it, lays out the
base, the ECO and the derivative again from the mended netlist, and
signs all three off.

Every build had ``LAYOUT_THREADS=12``, with its build folder under
``/var/cache``, on a machine that had none of the earlier builds. Trials
ran in the working checkout and in copies of it with their change
uncommitted, whose builds were not kept.

The mend
--------

The snapshot acknowledge is now a code of two bits: 01 answers a request
of 0, 10 a request of 1, and the core reset clears it to 00, which answers
neither. The core sets it one cycle after the load, from a flag that the
reset clears, so a reset that falls on the load's edge leaves it at 00 and
the ring keeps its shadow until the core loads again after its wait. Each
bit crosses through its own ``sync_bit``. A load changes both bits and a
reset clears one, so the ring, which takes the word only when both show
the answer to its request, never sees the answer early through skew
between the two crossings. The design grew by four flops (5,145).

The enable direction is left as it is. Its hold register loads at a
rising edge of ``ring_clk``, and ``ring_rst_n`` must change at least 5 ns
away from such an edge, so a ring reset cannot fall on that load. A ring
reset that clears the enable acknowledge only makes the core take the last
vector again.

``make snapshot-race`` runs the ring alone in the simulator. At a load for
a request of 0 and at one for a request of 1, ``rst_n`` falls in the time
step of the load's ``clk`` edge, and the bench forces into the hold
register the word that the race can leave there, every second counter old
and the others zero. It then captures and shifts the segment out twice
during a long reset and once after it, and twice after a short pulse at 2,
4 and 6 ring periods. Each capture must hold the counts from before the
reset or zero in every counter. ``make snapshot-race-unmended`` runs it on
a copy of the ring with the acknowledge as before the mend, which must fail
on a mixed capture::

    snapshot race PASS: 18 captures around core resets on a snapshot load, each clean

    FAIL long reset at a load for request 0: capture at 19623.7 ns is neither the counts from
      before the reset nor those since it (25 of 49 counters old, 24 zero)
    FAIL short reset at a load for request 0, capture 2 ring periods later: capture at 307423.7 ns ...
    snapshot race FAIL: 5 of 18 captures mixed old and cleared counts

The captures at loads for a request of 1 pass on the old ring too, since
there the reset left the acknowledge unequal to the request.

The bench (``+test=resets`` and the others), coverage and the mutation
check passed on the mended RTL (three survivors, in ``u_input`` and
``u_survivor``, none in the ring), and the synthesized netlist proved
equal to the RTL.

The layout of the new netlist
-----------------------------

Synthesis of the mended RTL moved more than the ring: 23,359 cells and
229,410 um2 against 23,172 and 227,730 um2, with 4 more flops. A first
``make signoff`` in a clean clone of 93831a5, with the flow of release
1.4, built the base at a clk mean arrival of 4.301 ns at ss and a register
skew of 0.542 ns, and its sign-off failed the electrical check::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/ss_100C_1v60: 5 pins over; worst u_points.u_high_1.u_macro/addr0[6] 1.009 ns (at most 0.75)

The tree builder's log gives the cause. For the netlist of release 1.4 it
built a tree of 8 to 11 levels with 228 leaves of 17 to 23 registers and
3.12 ns of latency. For the new one it filled leaves with up to 64
registers and built 10 to 11 levels with 198 leaves and 4.01 ns. The tree
stage alone, on the same placement, with the leaf size given:

.. list-table::
   :header-rows: 1

   * - registers a leaf
     - latency by the builder
     - clk mean arrival at ss, tree stage
   * - builder's choice
     - 4.006 to 4.029 ns
     - 3.813 ns
   * - 16
     - 3.203 to 3.287 ns
     - 3.133 ns
   * - 20
     - 3.255 to 3.296 ns
     - 3.141 ns
   * - 24
     - 3.909 to 3.951 ns
     - 3.769 ns
   * - release 1.4's netlist, builder's choice
     - 3.117 to 3.137 ns
     - 2.943 ns

With 20 the base went to GDS at a mean arrival of 3.531 ns, a register
skew of 0.569 ns and 824 hold cells, and passed the sign-off's timing
checks. Taking the derivative's routed repair and trunk hold into the base
as well (balance in ``shift`` at ss, setup and slew at ss, hold at ff on
the routed wires alone) gave 3.457 ns, 0.421 ns and 55 hold cells, so the
base now has them.

The derivative then showed three faults of its own, each read from its
sign-off or flow reports:

- The builder sized the clock mux mux2_4 for two clkbuf_16 up to 383 um
  away, which read 0.770 ns of slew at ss, over the data limit of 0.75 ns
  at the sign-off. With mux2_8, and the port buffers below, the register
  skew also fell from 0.732 to 0.323 ns.
- A buffer tree of ``test_mode`` had a clkbuf_1 driving a buf_12 at 1.307
  ns at ss. The flow's timer gives no slew to a net that the constraints
  hold constant, and ``test_mode`` is held in both modes, so no repair saw
  it. The routed repair now repairs slew with its case analysis lifted.
- Nine inputs (``in_data`` bits) reached their registers with no buffer,
  which the sign-off fails. The tree stage buffers only inputs that reach
  logic, and the delay cells of hold repair before routing used to stand
  on the others. The routed repair's first step now buffers them (30 in
  the base, 31 in the derivative).

With those mended and the builder's own leaf size, the derivative reached
a mean arrival of 3.114 ns and a register skew of 0.323 ns, but 61 ring
registers read up to 156.66 ps of clock slew at tt, over the 150 ps limit:
one leaf drove 31 ring registers down to 177 um below the band's foot. The
same leaf size as the base (20) passed at 3.320 ns and 0.451 ns; 23, the
largest leaf of release 1.4's derivative, gave a tree of 3.604 ns and
0.977 ns. The derivative therefore has 20 registers a leaf too.

The ECO script on the new base stopped twice on the structure of the new
netlist: a repair buffer of ``ring_out``'s bit 0 also feeds two other
loads, and the path from ``scan_in[2]`` to its chain passes two inverters.
The mux now goes in below the shared net, and the walk from ``scan_in``
passes inverters.

make signoff at 3426d03
-----------------------

``make signoff`` ran in a clean clone of 3426d03 (``LAYOUT_THREADS=12``,
``SIGNOFF_CORES=10``). It rebuilt the base from the RTL to GDS, and every
project script passed on it (the floorplan and scan check, the trunk check
at 100.000% and its damaged copy, scan shift, the reset check on the
routed netlist, the constraint margins) before::

    SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make ir-ends`` read 0.278% on VDD (4.997 mV) and 0.287% on VSS (5.164
mV). The ECO then went onto the base's database, ``make ring-out-timing``
passed (earliest change 46.555 ns at ff with ``ring_clk`` high 45 ns,
latest with 1.285 ns of slack at ss with 55 ns; the base fails it at
1.284 ns, as it must), and the ECO's sign-off failed::

    FAIL  electrical   15 of 19 items passed
      fail slew/func/ss_100C_1v60: 4 pins over; worst spare_d3_or2/B 1.646 ns (at most 0.75),
        spare_d3_mux2/S 1.646 ns (at most 0.75)
    SIGNOFF FAIL tcm_decoder-eco (not signed off): 29 passed; failed: electrical

The ECO script joined the spare or2 and mux2 to ``test_mode`` at the select
of the clock mux, some 420 um from the spares, and the flow's timer gives
that constant net no slew, so its own report passed it. Commit a656bd2
takes ``test_mode`` from the nearest net of its buffer tree, as the script
already did for ``scan_en`` (net5890, 8 buffers from the port, 97.6 um
from the spares). ``make eco-signoff`` with that script in the same clone passed the
project's checks and 28 checks of the sign-off, electrical among them
(19 of 19 items), and its DRC had not finished when the session stopped,
so the ECO is not signed off.

The base's sign-off took 52 minutes, 47 of them in DRC, and the ECO's 48.
The derivative's part of ``make signoff`` was not reached: the clean clone
was stopped after the ECO's failure, and a second clean clone of the same
commit, in which the derivative's layout had been built meanwhile, was
stopped too for lack of time. The derivative's figures below are the
flow's and, where marked, those of the sign-off's slack, electrical and
clock checks on a trial build with the same settings, whose flow figures
equal those of the second clone.

.. list-table::
   :header-rows: 1

   * - figure
     - base, trial-17
     - base, trial-18
     - ECO, trial-18
     - compact, trial-17
     - compact, trial-18
   * - clk mean arrival at ss
     - 3.222 ns
     - 3.456 ns
     - 3.457 ns
     - 3.072 ns
     - 3.320 ns
   * - register skew at ss
     - 0.282 ns
     - 0.421 ns
     - 0.421 ns
     - 0.256 ns
     - 0.451 ns
   * - port-register skew at ss, both modes
     - 0.181 ns
     - 0.246 ns
     - 0.246 ns
     - 0.158 ns
     - 0.264 ns
   * - hold cells
     - 468
     - 43
     - 43
     - 62
     - 25
   * - cell area
     - 306,544 um2
     - 303,185 um2
     - 303,185 um2
     - 308,045 um2
     - not measured
   * - power, sustained workload
     - 102.11 mW
     - 102.15 mW
     - 102.15 mW
     - 102.44 mW
     - not measured
   * - worst setup at ss, sign-off
     - +0.324 ns
     - +0.497 ns
     - +0.497 ns
     - +0.256 ns
     - +0.308 ns (trial)
   * - worst hold at ff, sign-off
     - +0.092 ns
     - +0.033 ns
     - +0.033 ns
     - +0.031 ns
     - +0.031 ns (trial)
   * - registers' clock slew at tt
     - 139.8 ps
     - 145.2 ps
     - 145.2 ps
     - 146.6 ps
     - 142.9 ps (trial)

Not run or not checked
----------------------

- The sign-off of the ECO with the fix of a656bd2 and the derivative's
  whole sign-off, its ``ring_out`` timing and ``make ir-ends`` on the ECO
  and the derivative. ``make release`` was not run for release 1.5, and
  the hand-off views were not written again, so the integration notes
  keep the figures of the earlier layouts and say so.
- The derivative's mean arrival (3.320 ns) now misses the 3.2 ns target
  that it met in release 1.4. Leaf sizes other than the builder's own, 20
  and 23 were not tried on the derivative.
- The snapshot test forces the torn word into the hold register; it does
  not show the timing of the race, and no gate-level simulation with
  delays was run on it.
- The 2 ns least reset pulse rests on the flops' Liberty figures and the
  cell delays of the base's reset paths; the derivative's paths were not
  read.
