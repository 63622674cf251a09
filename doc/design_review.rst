Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported the faults they could show. The
plan was fixed for every finding below. The last column names the bench run
(``+test=NAME``) or flow run that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - failing case
     - severity
     - fix
     - covered by
   * - R1. A 5-bit tone sends (5, 3) and is received at (4.75, 4.75). A square
       clamp to +-5 keeps it, coset (1, 1) slices to the empty corner (5, 5),
       and the re-slice finds no label. The same holds for (185, 185) at 15
       bits.
     - high
     - Crosses clamp the coordinate with the smaller excess over
       2^((b-1)/2) - 1 first (X on a tie), and the 3-bit constellation has its
       own table.
     - bench run ``constellations``: noisy points in the empty corners of the
       5-, 7- and 15-bit crosses and around the 3-bit constellation, checked
       against the model
   * - R2. With every port enabled, ``rst_n`` pulses alone and the core's
       enable copy returns to zero while the ring still says enabled. Or a
       ring reset clears a hold register while the core samples it.
     - medium
     - Hold registers have no reset. After its reset the core fetches the
       enable vector and keeps ``in_ready`` low until it arrives. During a ring
       reset the core keeps its last vector. A core reset that falls on a load
       of the counter hold register leaves the load unanswered, because the
       core answers a cycle after the load and its reset clears the answer to
       a code that answers no request, so the ring never takes that word. A
       ring reset cannot fall on a load of the enable hold register, because
       ``ring_rst_n`` changes at least 5 ns away from a rising edge of
       ``ring_clk``.
     - bench run ``resets``: each reset alone mid-traffic, a capture and an
       update around the other domain's reset, a transfer in the first cycle
       after each reset. ``make snapshot-race``: a core reset in the time
       step of a snapshot load, with a partly cleared word forced into the
       hold register, after which every capture must be clean; the ring
       before this fix must fail it
   * - R3. ``ring_rst_n`` rises and the master shifts from the next edge. The
       two-flop synchronizer ignores two edges, so every bit lands two places
       off.
     - medium
     - The interface specification gives the recovery in ``ring_clk`` edges:
       the third rising edge after the release is the first that acts.
     - bench run ``resets``: a shift on the second edge (ignored) and on the
       third (acts)
   * - R4. ``in_sos`` with ``in_port`` = 27 counted against port 27, which has
       no counter, and read enable[27], which is X in a four-state simulation.
     - medium
     - The port is checked before any per-port table is read. Such symbols are
       dropped and counted in one block-wide counter, and the order of checks
       is specified.
     - bench run ``framing``: ports 24 to 31, steps that fail several checks
   * - R5. Mirrored neighbours with abutting backs put the port-1 pins of both
       macros on one boundary, so 48 tie pins have no access and two tie nets
       touch.
     - high
     - No two macros abut. Every gap is at least 15 um, under a placement
       blockage where it is too narrow for tapped rows.
     - the floorplan check in CI (gaps, orientation, pin sides), and the
       sign-off's routing and LVS checks, which passed in runs trial-04 and
       trial-05
   * - R6. At ss_100C_1v60 no cell meets the SRAM's 0.04 ns limit on the
       address and mask pins, so repair stops on them.
     - medium
     - The pins are listed as macro-pin cases held to the constraints' 0.75 ns,
       and the flow reads a run-time copy of the Liberty without the limit. The
       byte mask is tied high.
     - the sign-off's electrical check with the macro-pin list in its
       configuration, which passed in runs trial-04 and trial-05 (220 pins held
       to 0.75 ns)
   * - Figures. The plan took 0.9 ns for a scan flop's clock-to-output and
       setup, counted the 24-port load at a different margin, and gave the
       start penalty without its lower bound.
     - low
     - 1.35 ns at ss_100C_1v60, 9.9 ns for logic between registers, a 63% load,
       and a start penalty between 4 Dmax and 2^(DIST_BITS+2) + 4 with the
       two-step reachability shown in the specification.
     - placed timing in the trial runs, the model's bound assertion in every
       bench run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - failing case
     - severity
     - fix
     - covered by
   * - S1. The sign-off's own limits hold 5% OCV and one 0.75 ns slew limit.
       A path with 11.2 ns of cells passes at a 1.05 derate and fails by
       0.48 ns at the required 1.11, and a 0.60 ns clock transition passes.
     - high
     - The constraints of both modes carry the aged derates (1.11 late on
       cells) and the 0.40 ns limit on clock nets, and the sign-off's timing
       and electrical checks read those constraints. A project check holds
       the constraint files to these values.
     - the sign-off's setup and electrical checks (runs trial-04 and trial-05); the
       project's constraint check in CI, which fails on a copy without the
       aging derate
   * - S2. A port with an odd number of loaded tones starts each symbol with a
       zero-bit tone A, which the plan counted as a framing error, so every
       symbol of that port was dropped.
     - high
     - A zero-bit tone A is legal on the first step. Its coset 0 has zero
       distance and the others 2 Dmax, u1 and u3 are forced to zero and removed
       from the data.
     - bench run ``constellations``: symbols with a zero-bit first step
   * - S3. In scan capture the ring segment runs on ``clk``, so the paths
       between the domains are synchronous, but ``func`` treats them as
       asynchronous and ``shift`` holds ``scan_en`` at 1. Their hold is never
       checked.
     - medium
     - The ``shift`` constraints hold ``test_mode`` at 1 and leave ``scan_en``
       free, with no exception between the domains, so capture paths are timed
       at 50 ns.
     - the sign-off's setup and hold checks in mode ``shift``, which passed
       in runs trial-04 and trial-05 (worst hold +0.075 and +0.048 ns at
       ff_n40C_1v95)
   * - S4. Both tones carry 3 bits and are received at (3, -1). Coset 2 is 4
       units away in X, so its square overflows the 8-bit distance and the
       candidate spread reaches 2,295, beyond the 2,047 that the modulo
       comparison allows.
     - high
     - Each 3-bit distance saturates at Dmax per dimension, and every subset
       metric is capped at 2 Dmax before the state metrics.
     - bench run ``constellations``: both tones at (3, -1), and the model's
       bound assertion
   * - S5. A short ``rst_n`` pulse lets the core reload the counter hold
       register while the ring is still sampling it, so a capture reads a mixed
       count.
     - medium
     - After its reset the core keeps both handshakes at their reset values
       and the hold register unchanged for 64 cycles. With the two release
       edges of its reset synchronizer that is at least 66 cycles after
       ``rst_n`` rises, more than the four ``ring_clk`` periods (64 cycles at
       the longest period) in which the ring copies a word answered before
       the reset. A pulse that falls on the load itself leaves the load
       unanswered.
     - bench run ``resets``: a short core reset during a snapshot, after which
       every capture must read a clean count. A zero-delay simulation can't
       show the mixed word itself, so the wait rests on the design rule and on
       this sequence. ``make snapshot-race`` forces the word that a pulse on
       the load leaves in the hold register, and every capture after it must
       be clean

Release 1.2 review
------------------

The plan of release 1.2, spare cells in the base layers and ``ring_out``
from the falling edge as a metal-only ECO, was reviewed in the same way
before its design work.

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - failing case
     - severity
     - fix
     - covered by
   * - E1. Spares added in global placement stop the stitch on a plain
       flop. Added after the stitch, the chain check fails with flops
       outside the chains. Scan spares placed before the stitch are chained
       with their clocks tied low, so scan shift fails. After the ECO the
       falling-edge register of ``ring_out`` is in no chain, and the design
       is no longer full scan.
     - high
     - Spare registers are scan flops (sdfrtp, sdfrtn) created after the
       stitch. The stitch and the chain check leave out a ``spare_*`` cell
       only while its outputs are open and its inputs tied. The ECO puts the
       register at the head of a chain, where it adds one shift cycle and
       loses no captured bit.
     - the floorplan and scan check on the placed base and on the ECO
       database (``make check``, ``make eco-check``), the scan shift
       simulation on both routed netlists, and ``make
       check-spares-damaged``, whose chain copy has a functional register
       out of its chain
   * - E2. A shift at rising edge k moves a 1 into bit 0. The released
       bench reads ``ring_out`` at the falling edge k + 50 ns, where the new
       register is just taking the 1, so it reads 0 and every ring check is
       one bit late, on RTL and netlist.
     - medium
     - The ECO's bench samples ``ring_out`` just before each rising edge in
       functional mode.
     - the ECO configuration's bench on the patched RTL and its gate-level
       run on the ECO netlist; the released bench fails on the patched RTL
   * - E3. In ``shift`` the register is clocked by the falling edge of
       ``clk`` at 25 ns, and ``ring_rst_n`` (input delay 20 ns) reaches its
       reset through the bypassed synchronizer, which leaves
       25 - 20 - 0.385 = 4.6 ns for the port buffer, the bypass mux and the
       ring's reset tree.
     - medium
     - The register's reset is the synchronized ring reset ORed with
       ``test_mode``, so test mode holds it out of reset and the path is cut
       by case analysis.
     - the ECO sign-off's slack check in ``shift``, and the ECO bench with a
       ring reset in operation
   * - E4. With ``ring_clk`` high for 60 ns the register launches at about
       62 ns and ``ring_out`` leaves at about 63.4 ns at the slow corner,
       1.8 ns later than its 40 ns output budget allows, while a sign-off at
       the default 50% waveform passes. With 42 ns high, the earliest change
       at the fast corner is about 43 ns.
     - medium
     - The interface specification bounds the duty cycle of ``ring_clk`` to
       45 to 55%. The ``func`` constraints time setup with the latest falling
       edge (55 ns), and the earliest change (at least 40 ns) is judged with
       the earliest one (45 ns).
     - the ECO sign-off's port budgets, and ``make ring-out-timing`` at
       ff_n40C_1v95 and ss_100C_1v60
   * - E5. After the change the previous segment launches on its falling
       edge too, so its data reaches ``ring_in`` up to 60 ns after the rising
       edge, later than the 40 ns input budget assumes.
     - medium
     - The ECO's ``func`` constraints give ``ring_in`` a maximum input delay
       of 60 ns, tighter than the 40% budget.
     - the ECO sign-off's slack check in ``func``


Release 1.3 review
------------------

The plan of release 1.3, the compact derivative with the output memories
turned into a column at the east edge, was reviewed in the same way before
its design work.

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - failing case
     - severity
     - fix
     - covered by
   * - C1. In whole sites and rows the derivative's core is
       3377.32 x 1689.12 um, so utilization is (2.845 + 0.265) / 5.705 =
       54.5%. The released floorplan check fails any start figure more than
       0.5% from 48%, so the derivative fails it by construction, and the
       plan left open which rule binds.
     - high
     - The derivative's outline is set by its die-area goal, and its
       utilization follows from it. Each outline's arrangement carries its
       own figure, which the check reads.
     - the floorplan check on both outlines (``make check``, ``make
       compact-check``), and ``make compact-check-held-damaged``, which
       holds the derivative to 48% and must fail on utilization alone
   * - C2. O0 spans y = 985 to 1668 um and borders the band only up to
       y = 1252, so 28 of its 70 port-0 data pins face the column channel
       beside S0. A register beside them lies some 400 um from the nearest
       grid cluster, and the released spare script, which takes the gap
       nearest the core's middle for the band, finds only the opening and
       sets one row of clusters.
     - medium
     - The column channel carries those escapes to the band and is sized
       by their track count. The spare grid spans the band between the
       macro rows, and each arm of the column channel gets a cluster.
     - the first routed trial of the derivative (pin access of the turned
       macros, run trial-13), and the spare reach of the floorplan check
       on the derivative
   * - C3. Stitched among rising-edge registers by location, the
       falling-edge ``ring_out`` register adds no shift cycle, so a chain of
       n registers shifts in n - 1 cycles and its captured bit is lost. The
       chain check and the scan shift simulation disagree.
     - medium
     - The stitch puts the register between a chain's ``scan_in`` and its
       first rising-edge flop, and the chain report counts its cycle. The
       chain check fails a falling-edge register elsewhere in a chain.
     - the floorplan and scan check and the scan shift simulation on the
       derivative's routed netlist
   * - C4. 3377.1 um rounds up to 7342 sites, and the extra width lands in
       the column channel, which becomes the widest south gap. The released
       rule puts ``clk`` and the ring pins in the widest south channel, some
       740 um east of the one that feeds the forward datapath.
     - low
     - The arrangement names the clock channel (between P2H and S1), and
       the column channel carries no south pins.
     - the pin check of the floorplan check, and the clock report on the
       derivative
   * - C5. The plan held the derivative to cell area and hold cells and
       only reported mean clock arrival, the two skews and power, which the
       base still carries as missed targets.
     - medium
     - The derivative carries every target of releases 1.1 and 1.2, and a
       miss stands in ``signoff/pending`` with its figure and cause.
     - ``make compact-clock-report`` and the sustained-workload power of
       the derivative's sign-off run
