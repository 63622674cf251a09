# tcm_decoder

`tcm_decoder` is the 4D trellis-coded modulation decoder of the 24-port VDSL2
line card. It decodes the 16-state 4D trellis code of the upstream data of all
24 ports, one 4D step per cycle, with a branch-metric, state-metric, compare
and traceback unit, three received-point buffers, two survivor memories and
two output memories. It is one flat block on sky130hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, closed at 78 MHz at the aged slow
corner.

![Routed design, runs trial-05 and trial-06](runs/trial-05-final.png)

## Release 1.0

This is release 1.0 of the block, which chip integration takes over, at
commit e0ea419 (tag `v1.0`). In run trial-06, `make signoff` in a clean
checkout of that commit gave **SIGNOFF PASS** with the project's own checks
passing in the same run, and the release run
`signoff run signoff/tcm_decoder.toml --release` then passed in the same
checkout with nothing pending. The figures below come from that run, and are
the same as those of trial-05 (commit e2f65c5), whose record gives the
analysis behind them. The RTL and the outline are frozen.

The integration notes (`doc/integration.rst`) give the outline, pins, supply,
clocks, resets, test and every hand-off view, and `make handoff` writes the
views from the routed database.

Closed: every target below, both modes at all three corners, the RTL check
register by register with no exception, DRC and LVS with the SRAMs as black
boxes, the die-area goal of the frozen outline.

Open, each written up in the run record of trial-05 and the integration
notes, with none on the sign-off's pending list:

- Mutants 2, 15 and 92 survive (93.3% caught overall, 95% in control logic).
  None changes an output; `make mutant-proofs` proves each at its unit, and
  two steps for 15 and 92 are argued, not proved, at the whole design.
- The SRAMs are black boxes in DRC and LVS, and their timing, power and the
  IR drop rest on their typical-only view, so those figures are estimates.
- The density rules of the DRC deck were not run.
- The static IR drop was analysed with the met5 pins fed over their length,
  not from their ends as the chip will feed them.
- The clock latency is 4.27 ns at the slow corner (2.34 ns at typical),
  held there by the distance from the clock pin to the SRAMs at the ends of
  the rows.
- The trellis equations were derived from the code's parity-check
  polynomials and not compared with the standard's figures, which are not on
  this machine.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, ss_100C_1v60 with aged derates, both modes | 12.82 ns | worst setup slack +1.376 ns | trial-06 |
| hold, every mode and corner | met | worst hold slack +0.048 ns (func and shift, ff_n40C_1v95) | trial-06 |
| throughput, sustained 24-port workload | 49.2 M steps/s or more | 71.26 M steps/s | trial-06, bench `+test=workload` |
| transitions at the slow corner | 0.75 ns data, 0.40 ns clock | no pin over | trial-06 |
| clock pin slew at typical | 150 ps | 140.7 ps | trial-06 |
| static IR drop | 3% per rail | 0.18% (3.2 mV), an estimate on the SRAM's typical-only view | trial-06 |
| clock wiring above the leaf level on met4/met5 at double width | 100% | 100.000% of 37,069 um, 1,529 pin stubs of 767 um set aside | trial-06 |
| utilization at the floorplan | 48% | 47.89% of the frozen core | trial-06 |
| outline | 2:1, fixed at RTL freeze, die area at most 6,636,853 um2 | die 3641.82 x 1822.40 um, core 3601.34 x 1800.64 um | trial-06 |
| placed cells | about 35,000 | 32,220 standard cells with 47,276 taps (23,172 synthesized) | trial-06 |
| RTL check, register by register | every register | 5,157 of 5,157 next states proved | trial-06 |
| mutants caught | 87% overall, 70% in control logic | 93.3%, 95% | trial-06 |
| DRC, LVS, antennas | clean | 0, clean, 0 | trial-06 |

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
sign-off does (`make final-timing`), runs the project's own checks on the
routed design and then the whole sign-off, about 40 minutes on 8 cores.

    make handoff

writes the hand-off views to `build/handoff/` from the routed database: GDS,
netlists with and without supply pins, the constraints of both modes, the
abstract LEF with its pin and supply tables, a Liberty model, SPEF and clock
report for each of the three corners, the scan chain lengths and the ring
register map. It reads the LEF back and fails on a pin or supply strap that
is not where the interface specification puts it.

Other targets are `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`,
`drt`, `finish`, `gds`, `check`, `check-trunk`, `density`, `equiv` and
`mutant-proofs`.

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
