# tcm_decoder

`tcm_decoder` is the 4D trellis-coded modulation decoder of the 24-port VDSL2
line card. It decodes the 16-state 4D trellis code of the upstream data of all
24 ports, one 4D step per cycle, with a branch-metric, state-metric, compare
and traceback unit, three received-point buffers, two survivor memories and
two output memories. It is one flat block on sky130hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, closed at 78 MHz at the aged slow
corner.

![Routed design with the clock nets alone, run trial-09](runs/trial-09-clock.png)

## Release 1.1

This is release 1.1 of the block, which chip integration takes over, at
commit 2f96346. In run trial-09, `make signoff` in a clean checkout of that
commit gave **SIGNOFF PASS** with the project's own checks passing in the
same run, and the release run `signoff run signoff/tcm_decoder.toml
--release` then passed in the same checkout. The RTL, the outline, the pins,
the macro placement, the power grid and the SRAM views are those of release
1.0, which stays at commit e0ea419 (run trial-06) and builds from it.

Changed from release 1.0:

- The SRAM clock pins have a clock tree of their own, early, and the
  builder's tree reaches the registers alone, so that it no longer pads
  every branch to the SRAMs at the row ends. Both clock roots stand at their
  pins, and the builder's heaviest nets get a second driver.
- Hold repair pads with delay cells alone, at a margin of 0.08 ns set from
  the measured drift between the repair and the extracted design, and the
  scan chains follow the clock groups of the tree.
- Cells off the late paths are sized down for area and power on global
  routes.
- `make clock-report` measures the clock and hold figures below in the same
  run as the sign-off, `make ir-ends` the static drop with the straps fed
  from their ends, and `make clock-picture`, added after the release
  commit, draws the clock nets.

| figure | release 1.0 (trial-06) | release 1.1 (trial-09) | target |
|---|---|---|---|
| clk mean arrival at ss | 4.265 ns | 3.226 ns | at most 3.2 ns, missed |
| register skew at ss | 0.228 ns | 0.372 ns | at most 0.15 ns, missed |
| port-register skew at ss | 0.129 ns | 0.213 ns | at most 0.10 ns, missed |
| hold cells | 2,554 | 472 | at most 1,000 |
| cell area | 316,338 um2 | 303,974 um2 | at most 305,000 um2 |
| power, sustained workload | 103.2 mW | 102.2 mW | at most 101.5 mW, missed |
| clock power | 7.89 mW | 7.29 mW | lower |
| worst setup at ss | +1.376 ns | +0.389 ns, after power recovery | reported |
| worst hold at ff | +0.048 ns | +0.090 ns | met |
| static IR drop fed from the strap ends | 0.42%, hand estimate | 0.29% (5.18 mV per rail) | 3% per rail |

The missed targets stand in `signoff/pending` with their best figures and
causes, and the run records of trial-07 (the clock tree trials) and trial-09
give the detail. The integration notes (`doc/integration.rst`) give the
outline, pins, supply, clocks, resets, test and every hand-off view, and
`make handoff` writes the views from the routed database.

Closed: every sign-off check, both modes at all three corners, the RTL check
register by register with no exception, DRC and LVS with the SRAMs as black
boxes, the die-area and cell-area goals.

Open, each written up in the run records and the integration notes:

- The mean clock arrival (26 ps over), the register skew and the
  port-register skew miss the targets of release 1.1, and the power misses
  its target by 0.67 mW. A star tree from a hub, which reached 2.7 ns,
  is in `flow/cts_star.tcl` and does not yet route within the trunk rule.
- Mutants 2, 15 and 92 survive (93.3% caught overall, 95% in control logic).
  None changes an output; `make mutant-proofs` proves each at its unit, and
  two steps for 15 and 92 are argued, not proved, at the whole design.
- The SRAMs are black boxes in DRC and LVS, and their timing, power and the
  IR drop rest on their typical-only view, so those figures are estimates.
- The density rules of the DRC deck were not run.
- The trellis equations were derived from the code's parity-check
  polynomials and not compared with the standard's figures, which are not on
  this machine.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, ss_100C_1v60 with aged derates, both modes | 12.82 ns | worst setup slack +0.389 ns | trial-09 |
| hold, every mode and corner | met | worst hold slack +0.090 ns (ff_n40C_1v95) | trial-09 |
| throughput, sustained 24-port workload | 49.2 M steps/s or more | 71.26 M steps/s | trial-09, bench `+test=workload` |
| transitions at the slow corner | 0.75 ns data, 0.40 ns clock | no pin over | trial-09 |
| clock pin slew at typical | 150 ps | 138.6 ps | trial-09 |
| static IR drop | 3% per rail | 0.17% (3.1 mV), an estimate on the SRAM's typical-only view | trial-09 |
| clock wiring above the leaf level on met4/met5 at double width | 100% | 100.000% of 43,861 um, 949 pin stubs of 424 um set aside | trial-09 |
| utilization at the floorplan | 48% | 47.89% of the frozen core | trial-09 |
| outline | 2:1, fixed at RTL freeze, die area at most 6,636,853 um2 | die 3641.82 x 1822.40 um, core 3601.34 x 1800.64 um | trial-09 |
| placed cells | about 35,000 | 29,802 standard cells with 47,276 taps (23,172 synthesized) | trial-09 |
| RTL check, register by register | every register | 5,157 of 5,157 next states proved | trial-09 |
| mutants caught | 87% overall, 70% in control logic | 93.3%, 95% | trial-09 |
| DRC, LVS, antennas | clean | 0, clean, 0 | trial-09 |

Run records, with the reports' lines and what was not checked, are in
`runs/`. The sign-off's recorded figures are in `runs/signoff.csv`.

## Using it

The test command, which CI runs:

    make test

It synthesizes, runs the layout flow through placement with the floorplan
and scan check, proves the placed netlist equal to the RTL, checks the
constraint margins, simulates scan shift through every chain and the reset
state in four-state logic, proves the three surviving mutants equal at their
units, and runs the sign-off's function checks (lock, design, bench,
coverage, mutants) and its early checks on the placed design. Each check that
the project writes is also run once on a damaged input, which must fail.

    make signoff

rebuilds the design from the RTL to GDS (`build/layout/final.gds`, with
`final.def` and the netlist `final.v`), times each mode and corner as the
sign-off does (`make final-timing`), measures the clock and hold figures
(`make clock-report`), runs the project's own checks on the routed design,
then the whole sign-off, and last the static drop with the straps fed from
their ends (`make ir-ends`), about 30 minutes on 12 cores.

    make handoff

writes the hand-off views to `build/handoff/` from the routed database: GDS,
netlists with and without supply pins, the constraints of both modes, the
abstract LEF with its pin and supply tables, a Liberty model, SPEF and clock
report for each of the three corners, the scan chain lengths and the ring
register map. It reads the LEF back and fails on a pin or supply strap that
is not where the interface specification puts it.

Other targets are `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`,
`drt`, `finish`, `gds`, `check`, `check-trunk`, `density`, `equiv`,
`mutant-proofs`, `clock-report`, `clock-picture` and `ir-ends`.
`make cts CTS_SCRIPT=cts_star` builds the star tree in place of the
builder's.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD,
KLayout, tclsh with tcllib, and python3. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which one runs each step
are described in `tools/README.rst`. Everything that names them is in
`tools/`.

## Documents

- `doc/plan.rst`: the specification, with the code, arithmetic, units,
  clocking, floorplan, sign-off and RTL freeze.
- `doc/interface.rst`: ports, protocols, the ring register map and resets.
- `doc/integration.rst`: the integration notes for the chip team.
- `doc/design_review.rst`: the review findings and what covers each.
