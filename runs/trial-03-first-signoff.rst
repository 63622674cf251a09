trial-03: first full pass to GDS and sign-off
=============================================

``make signoff`` on commit 0028e0b: the flow through clock tree, global and
detailed routing, fill and GDS, the project's own checks on the routed
netlist, then the whole sign-off in both modes at the three corners. The
layout took about 2 minutes and the sign-off 32 minutes with 12 cores.

Result: 27 checks passed, three failed (drc, electrical, record), and four
had nothing to judge (frozen, rebuilt, levels, faults).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1744 s
           fail rule/npc.2: 8 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (2015.80, 945.07) in tcm_decoder, ...
   FAIL  electrical   17 of 19 items passed, 472 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst max_length7189/A 0.849 ns (at most 0.75), rebuffer570/Y 0.8489 ns (at most 0.75)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tcm_decoder: run once with --record, and commit it
   PASS  slack        48 of 48 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed

Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (func, ss_100C_1v60)
     - +1.329 ns
   * - hold slack, worst (ff_n40C_1v95)
     - +0.076 ns
   * - clock latency, skew, port skew, clock slew at typical
     - 4.25 ns, 0.33 ns, 0.19 ns, 145 ps
   * - static IR drop
     - 0.20% (3.6 mV), an estimate that rests on the SRAM's typical-only view
   * - power in the sustained workload
     - 103.5 mW, of which 71.9 mW in the SRAMs (estimate)
   * - placed cells, cell area, utilization
     - 32,970, 316,569 um2, 49.7%
   * - router violations, antenna violations
     - 0, 0
   * - mutants caught, all and control
     - 90%, 90%
   * - coverage of lines and branches
     - 100%, 100%

Diagnosis and fixes
-------------------

- npc.2: every marker lies on the left edge of an and2_0, where its implant
  meets that of the neighbour at less than 0.27 um. The flow already padded
  conb_1 for the same rule. and2_0 now gets one site of padding on each side
  at every legalization.
- Slew: the net from ``rebuffer570`` (inv_2) to ``max_length7189`` runs
  381 um. The sign-off's extraction read 0.117 pF on it, mostly coupling, and
  a slew of 0.849 ns. The flow's extraction read 0.070 pF and 0.52 ns, so its
  last repair, at a 20% margin, left the net alone. The routed wires are now
  extracted with the kit's rules for the slow corner's largest RC, the rules
  that the sign-off uses, and repaired with a 40% margin. On a copy of the
  layout, the sign-off's electrical check then passed 19 of 19.
- record: ``make signoff`` now runs with ``--record`` and the table is
  committed.

Not run or not met
------------------

- Density rules were not checked (the sign-off leaves them out unless asked).
- The SRAMs are black boxes to DRC and LVS, and their timing and power are
  estimates from a typical-only view.
