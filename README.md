# tcm_decoder

`tcm_decoder` is the 4D trellis-coded modulation decoder of the 24-port VDSL2
line card. It decodes the 16-state 4D trellis code of the upstream data of all
24 ports, one 4D step per cycle, with a branch-metric, state-metric, compare
and traceback unit, three received-point buffers, two survivor memories and
two output memories. It is one flat block on sky130hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, closed at 78 MHz at the aged slow
corner.

![Routed design, run trial-04](runs/trial-04-final.png)

The routed design gave **SIGNOFF PASS** in run trial-04 (`make signoff` on
commit 3f000cc), and the project's own checks passed in the same run. The RTL
and the outline are frozen.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, ss_100C_1v60 with aged derates, both modes | 12.82 ns | worst setup slack +1.267 ns | trial-04 |
| core clock after placement, ideal clocks | 12.82 ns, within 5% | worst setup slack +1.10 ns, TNS 0 | trial-02 |
| hold, every mode and corner | met | worst hold slack +0.075 ns (shift, ff_n40C_1v95) | trial-04 |
| throughput, sustained 24-port workload | 49.2 M steps/s or more | 71.26 M steps/s | trial-04, bench `+test=workload` |
| transitions at the slow corner | 0.75 ns data, 0.40 ns clock | no pin over | trial-04 |
| static IR drop | 3% per rail | 0.20% (3.6 mV), an estimate on the SRAM's typical-only view | trial-04 |
| clock wiring above the leaf level on met4/met5 at double width | 100% | 100.000% of 41,764 um | trial-04 |
| utilization at the floorplan | 48% | 47.97% of the frozen core | trial-02 |
| outline | 2:1, fixed at RTL freeze | die 3641.82 x 1822.40 um, core 3601.34 x 1800.64 um | trial-02 |
| placed cells | about 35,000 | 33,566 standard cells with 47,276 taps | trial-04 |
| DRC, LVS, antennas | clean | 0, clean, 0 | trial-04 |

Run records, with the reports' lines and what was not checked, are in
`runs/`. The sign-off's recorded figures are in `runs/signoff.csv`.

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

    make signoff

rebuilds the design from the RTL to GDS (`build/layout/final.gds`, with
`final.def` and the netlist `final.v`), runs the project's own checks on the
routed design and then the whole sign-off, about 40 minutes on 12 cores.
    make handoff

writes the hand-off views to `build/handoff/`: GDS, netlist, the constraints
of both modes, an abstract LEF, and a Liberty view and SPEF for each of the
three corners. The ring register map is in the interface specification.
Other targets are `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`,
`drt`, `finish`, `gds`, `check`, `check-trunk` and `equiv`.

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
- `doc/design_review.rst`: the review findings and what covers each.
