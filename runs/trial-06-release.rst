trial-06: release 1.0 at commit e0ea419
=======================================

``make signoff`` in a clean checkout of commit e0ea419, the release commit,
followed in the same checkout by the release run
``signoff run signoff/tcm_decoder.toml --release``. Since trial-05
(e2f65c5) the commits add the mutant proofs, the pin table generator, the
records and documents, and touch no input of the layout.

The layout came out the same as in trial-05. The routed DEF, the netlists,
the abstract LEF and the three Liberty models of ``make handoff`` are
byte-identical to those of trial-05, and the sign-off recorded the same 14
figures, so ``runs/signoff.csv`` did not change. The two GDS files differ in
2,214 bytes, which were not examined further. The make run took 37 minutes
on 8 cores, and the release run 27 minutes on 12.

``make signoff``:

.. code-block:: text

   PASS trunk: the clock nets above the leaf level are wholly on met4-met5 at the trunk width, pin stubs aside (table in build/layout/final.trunk.rpt)
   scan shift PASS: 4 chains, 5141 flops, seed 1
   reset check PASS: outputs known in 189 samples up to 2451.48 ns
   PASS  electrical   19 of 19 items passed, 496 s
   PASS  slack        48 of 48 items passed, 497 s
   PASS  rtl          6 of 6 items passed, 652 s
   PASS  clocks       13 of 13 items passed, 699 s
   PASS  mutants      2 of 2 items passed, 941 s
   PASS  lvs          10 of 10 items passed, 1105 s
   PASS  drc          3 of 3 items passed, 1893 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tcm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 354 s
   PASS  electrical   19 of 19 items passed, 378 s
   PASS  slack        48 of 48 items passed, 382 s
   PASS  clocks       13 of 13 items passed, 468 s
   PASS  mutants      2 of 2 items passed, 594 s
   PASS  lvs          10 of 10 items passed, 925 s
   PASS  drc          3 of 3 items passed, 1594 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcm_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst paths of ``make signoff``, from its reports:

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

They are the paths of trial-05, and so is the next step that they point to:
the traceback's tone-metric adders for setup, and the clock tree's skew
between branches at the fast corner for hold. Everything that was not run or
not met is listed in the record of trial-05.

.. image:: trial-05-final.png
