# tcm_decoder

`tcm_decoder` is the 4D trellis-coded modulation decoder of the 24-port VDSL2
line card. It decodes the 16-state 4D trellis code of the upstream data of all
24 ports, one 4D step per cycle, with a branch-metric, state-metric, compare
and traceback unit, three received-point buffers, two survivor memories and
two output memories. It is one flat block on sky130hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, designed for 78 MHz at the aged
slow corner.

![Placed design, run trial-02](runs/trial-02-place.png)

The block is **not signed off**. It has been placed and checked through
placement, and the full sign-off has not been run yet (see Status).

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, aged derates | 12.82 ns | placed worst setup slack +1.10 ns, TNS 0, ideal clocks | trial-02 |
| throughput, sustained 24-port workload | 49.2 M steps/s or more | 71.26 M steps/s | bench `+test=workload` |
| utilization at the floorplan | 48% | 47.97% (netlist at scan-flop areas), 49.3% placed with taps | trial-02 |
| outline | 2:1 | die 3641.82 x 1822.40 um, core 3601.34 x 1800.64 um (not frozen yet) | trial-02 |
| placed cells | about 35,000 | 29,754 standard cells, 47,276 taps | trial-02 |
| static IR drop | 3% per rail | not measured | none |
| clock wiring above the leaf level on met4/met5 at double width | 100% | no clock tree yet | none |
| setup and hold, every mode and corner, with parasitics | met | not run | none |

Run trial-02 is `make ci` on commit 79e331e; the bench figure comes from
`signoff run --only bench` on the same RTL. Run records are in `runs/`.

## Status

- Closed: specification and review table, reference model, RTL of every unit,
  self-checking testbench (ten runs), constraints for `func` and `shift`,
  synthesis, floorplan, power grid, scan insertion and placement.
- Open: clock tree, routing, GDS, the full sign-off and RTL freeze. Every open
  sign-off item is listed in `signoff/pending` once the full run has been made.

## Using it

The test command, which CI runs:

    make test

It synthesizes, runs the layout flow through placement with the floorplan
and scan check, proves the placed netlist equal to the RTL, checks the
constraint margins, simulates scan shift through every chain and the reset
state in four-state logic, and runs the sign-off's function checks (lock,
design, bench, coverage, mutants) and its early checks on the placed design.
Each check that the project writes is also run once on a damaged input, which
must fail.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `check`, `picture`,
`equiv`.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD,
KLayout, tclsh with tcllib, and python3. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which one runs each step
are described in `tools/README.rst`; everything that names them is in
`tools/`.

## Documents

- `doc/plan.rst`: the specification, with the code, arithmetic, units,
  clocking and floorplan.
- `doc/interface.rst`: ports, protocols, the ring register map and resets.
- `doc/design_review.rst`: the review findings and what covers each.
