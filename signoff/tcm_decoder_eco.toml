include = "signoff/tcm_decoder_common.toml"
name = "tcm_decoder-eco"
design = "build/eco/design.json"

# The ECO of release 1.2 on the base's routed database: ring_out from the
# falling edge of ring_clk. make eco-copy applies the patches in eco/ to a
# copy of the sources, the bench and the constraints, and make eco-synth
# synthesizes that copy as the reference of equivalence.
[vars]
synth = "build/eco/synth"
layout = "build/eco/layout"
stage = "final"
constraints = "build/eco/src/constraints"
base = "build/layout"

[files]
synth = "$synth/tcm_decoder.v"
def = "$layout/$stage.def"
gds = "$layout/final.gds"

# Metal only: the base's cells, fill and pins stay where they are, and the
# ECO connects idle spares.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a metal-only ECO on the routed base of release 1.2"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# CELL AREA
# The base's goal, which the ECO can't change.
[[goal]]
figure = "cell_area_um2"
max = 310703
