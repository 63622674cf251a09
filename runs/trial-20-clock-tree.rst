trial-20: the clock trees of the mended netlist
===============================================

Release 1.5 (run trial-19) built every configuration with a later and more
skewed clock tree than release 1.4: at ss_100C_1v60 the base read a clk
mean arrival of 3.456 ns, a register skew of 0.421 ns and a port-register
skew of 0.246 ns against 3.222, 0.282 and 0.181 ns, and the derivative
3.320, 0.451 and 0.264 ns against 3.072, 0.256 and 0.158 ns. This run
finds the causes and the flow's changes that take every figure back to
release 1.4's or below.

All trials start from the placed designs of trial-19 (the release build of
df09bd9), in scratch clones of commit 4d98b0b with build folders under
``/var/cache`` seeded with trial-19's stages up to placement, which the
flow's content stamps left as they were. Only ``flow/cts.tcl`` and
``flow/clock_balance.tcl`` were edited there, so each trial reran from the
tree stage. Routed trials ran ``make clock-report`` or ``make
compact-clock-report`` with ``LAYOUT_THREADS=12``, three at a time, each
held to five cores; the tree stage reproduced itself exactly between
clones. Figures are the clock report's at ss unless named otherwise:
clk mean arrival in ``func``, register skew, and port-register skew over
both modes. Power, clocks, slack and electrical were read from
``signoff run ... --only power,clocks,electrical,slack`` on some trials,
which is no sign-off. The tree-stage figures come from ``make tree-scan``
(``tools/tree_scan.tcl``), which builds the tree alone on the placement,
with none of the stage's later steps.

Where the latency goes
----------------------

The register arrivals of trial-19's base, grouped by the clock gate above
them (``_00641_`` to ``_00644_`` are the drain, traceback, forward and
counter hold gates), at the tree stage on the plain estimates and routed::

   tree stage: mean 3.145, skew 0.279  forward 3.117  free 3.137 [3.028..3.244]  traceback 3.212  snapshot 3.217  drain 2.979
   routed:     mean 3.456, skew 0.421  forward 3.411  free 3.424 [3.211..3.583]  traceback 3.596  snapshot 3.506  drain 3.242

Every path has eight or nine cells of 0.3 to 0.45 ns each at ss. The
builder reaches the gates through four or five buffers and builds two or
three levels below each, and the free registers get buffers of fanout one
to match (in trial 20a below, ``clkbuf_3_2_0_clk`` and
``clkbuf_4_3_0_clk`` each drive one buffer, 0.55 ns together). Routed,
every trunk net reads more capacitance than the tree stage's estimate (on
one path of 20a: 0.171 to 0.202 pF at the root, then 0.078 to 0.106, 0.126
to 0.153, 0.176 to 0.230 and 0.161 to 0.221 pF), some 0.3 ns in all, and
unevenly: in trial-19 the branches that the builder had within 42 ps came
out up to 0.35 ns apart.

The builder's depth
-------------------

``make tree-scan`` on trial-19's base placement, clk mean arrival of the
tree alone on the plain estimates:

.. list-table::
   :header-rows: 1

   * - registers a leaf
     - builder's sizes above the leaves
     - clkbuf_16 above the leaves
   * - 14
     - 
     - 3.325 ns
   * - 16
     - 3.337 ns
     - 3.342 ns
   * - 18
     - 4.265 ns
     - 3.448 ns
   * - 20
     - 3.363 ns (trial-19)
     - 3.182 ns
   * - 22
     - 3.324 ns
     - 3.494 ns
   * - 23
     - 
     - 3.140 ns
   * - 24
     - 
     - 3.091 ns
   * - 26
     - 
     - 3.410 ns
   * - 28
     - 3.392 ns
     - 3.415 ns
   * - 32
     - 3.809 ns
     - 3.965 ns
   * - builder's own
     - 4.127 ns
     - 3.824 ns

On release 1.4's placement the builder's own leaves read 3.213 ns, so the
jump of trial-18 is in the builder's depth, which changes by a level from
one leaf size to the next. Bounding the leaf's span (50 to 300 um), a
buffer distance of 500 to 2,400 um, a skew limit of 0.05 to 0.40 ns,
slews of 0.18 to 0.33 ns, clkbuf_16 at the leaves alone, and copies of
the clock gates (``-clone_clock_gates``, 3.356 ns at 20) did no better.
The derivative's placement, with clkbuf_16 above the leaves: 3.030 ns
(20), 2.935 (22), 2.784 (23), 3.386 (24), 3.269 (26) and 3.026 (30);
3.151 ns with 20 and the builder's sizes, as in trial-19.

Routed trials of the base
-------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - after the tree
     - mean arrival
     - register skew
     - port-register skew
   * - 20a
     - clkbuf_16 above, 20 a leaf
     - plain estimates, nets split over 0.18 pF, balance limit 3.12 ns
     - 3.354 ns
     - 0.374 ns
     - 0.217 ns
   * - 20b
     - as 20a, 24 a leaf
     - as 20a
     - 3.212 ns
     - 0.410 ns
     - 0.301 ns
   * - 20c
     - as 20a, 23 a leaf
     - as 20a
     - 3.332 ns
     - 0.457 ns
     - 0.263 ns
   * - 20d
     - as 20c, built on the forecast
     - forecast, as 20a
     - 3.364 ns
     - 0.182 ns
     - 0.093 ns
   * - 20e
     - as 20b
     - forecast from the tree on, 0.18 pF, ``repair_clock_tree -no_timing``, 3.12 ns
     - 3.219 ns
     - 0.196 ns
     - 0.122 ns
   * - 20f
     - as 20b
     - as 20e, nets split over 0.14 pF
     - 3.145 ns
     - 0.293 ns
     - 0.162 ns
   * - 20g
     - clkbuf_16 above, 26 a leaf, 0.24 ns
     - as 20e
     - 3.211 ns
     - 0.212 ns
     - 0.151 ns
   * - 20h
     - as 20b
     - as 20f, balance limit 3.17 ns
     - 3.171 ns
     - 0.220 ns
     - 0.124 ns
   * - 20i
     - as 20b
     - as 20h, four rounds of ``repair_clock_tree``
     - 3.165 ns
     - 0.270 ns
     - 0.186 ns
   * - 20j
     - as 20b
     - as 20h without ``repair_clock_tree``
     - 3.153 ns
     - 0.212 ns
     - 0.121 ns
   * - 20k
     - as 20b
     - as 20j, leaf slew limit of the balance 0.22 ns
     - 3.146 ns
     - 0.197 ns
     - 0.117 ns
   * - 20l
     - as 20b
     - as 20k, nets split over 0.18 pF
     - 3.178 ns
     - 0.235 ns
     - 0.122 ns

The forecast (``set_extraction_rules_file`` with the kit's max rules,
which the routed repair and the sign-off's slow corner extract with) took
the skew from 0.41 to 0.18-0.22 ns: the repairs and the balance then see
the wires that routing gives. A tree built on the forecast (20d) has a
level more; built on the plain estimates and read on the forecast from
then on, it keeps the plain tree's depth. ``repair_clock_tree`` gained
nothing once the balance step could act (20j against 20h). The balance
step, held to 3.12 ns of mean arrival, could not slow any early leaf of a
tree that started above that (20f); at 3.17 ns it took 20f's predicted
skew from 0.43 to 0.18 ns.

Sign-off groups on 20h: power 101.86 mW, clocks, slack and electrical
passed, setup +0.196 ns. On 20k: power 102.02 mW, clocks, slack and
electrical passed, setup +0.111 ns, hold +0.031 ns; ``make eco-final
eco-check`` on 20k used the same three spares and passed its 17 checks
and the trunk check. On 20g: power 102.07 mW, clocks passed.

Routed trials of the derivative
-------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - tree and steps
     - mean arrival
     - register skew
     - port-register skew
     - sign-off groups
   * - 20m
     - clkbuf_16 above, 23 a leaf, 0.23 ns; forecast, 0.14 pF, balance 3.17 ns, balance leaf slew 0.23 ns
     - 2.816 ns
     - 0.229 ns
     - 0.121 ns
     - 102.46 mW; clocks failed: 150.9 ps at tt on 38 ring port registers, below a leaf that the balance's power step had taken to clkbuf_8
   * - 20n
     - as 20m, balance leaf slew 0.22 ns
     - 2.816 ns
     - 0.248 ns
     - 0.139 ns
     - 102.53 mW; clocks failed: 150.56 ps at tt on 22 ring registers below one of the builder's clkbuf_16 leaves
   * - 20o
     - as 20n, 0.18 pF
     - 2.812 ns
     - 0.187 ns
     - 0.112 ns
     - 102.50 mW; clocks, slack and electrical passed; setup +0.228 ns, hold +0.035 ns
   * - 20p
     - clkbuf_16 above, 20 a leaf, 0.22 ns; as 20o
     - 2.861 ns
     - 0.299 ns
     - 0.153 ns
     - not run
   * - 20q
     - builder's sizes, 20 a leaf, 0.22 ns; as 20o
     - 3.023 ns
     - 0.363 ns
     - 0.193 ns
     - not run
   * - 20r
     - as 20o, 0.22 pF (3 nets split against 8)
     - 2.924 ns
     - 0.353 ns
     - 0.191 ns
     - not run
   * - 20s
     - as 20o, 0.26 pF (1 net split)
     - 2.926 ns
     - 0.268 ns
     - 0.154 ns
     - not run

``repair_clock_tree -no_timing`` on the forecast moved the derivative's
trees 0.35 to 0.5 ns later than the same trees on the forecast, at leaf
sizes 20 to 30 (tree scans with that step after the tree, a variant of
``tools/tree_scan.tcl`` that was not committed), and was not routed. In 20o the ring leaf of 20n
reads 0.2337 ns at ss on the routed extraction and passed at tt.

What the flow takes
-------------------

Both outlines build with clkbuf_16 above the leaves and 0.23 ns at the
registers, read the forecast from the tree on, and balance the routed tree
within 3.17 ns of mean arrival and 0.22 ns of leaf slew. The base takes 24
registers a leaf and splits nets over 0.14 pF (20k); the derivative takes
23 and 0.18 pF (20o). The derivative's power in 20o, 102.50 mW, is 0.06
mW over release 1.4's 102.44 mW: its clock buffers drew 8.31 mW against
8.17 mW in trial-19, 5.47 against 5.35 mW of it switching (the sums over
the clock buffer instances of the sign-off's ``power/instances.tsv``),
with fewer clkbuf_16 (206 against 216) and more clkbuf_8. Of the trials, 20m had the
least (102.46 mW), by taking more leaves down to clkbuf_8, which broke
the clock slew at tt. Fewer split nets, which would save a clkbuf_16 each,
left the register skew over release 1.4's 0.256 ns (20r, 20s; run after
the release build had started, with its power not read). Nothing tried
here brings the derivative under 102.44 mW with the clocks check passing
and the skew within 0.256 ns.

Not run: the whole sign-off on any trial (run trial-21 is the release
build), gate-level simulation, and any trial of the derivative's power
beyond those above.
