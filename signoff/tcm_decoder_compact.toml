include = ["signoff/tcm_decoder_compact.limits.toml", "signoff/tcm_decoder_common.toml"]
design = "build/eco/design.json"

# The compact derivative: the patched copy of the sources (make eco-copy),
# synthesized whole and laid out in the compact outline by the base's
# scripts with OUTLINE=compact.
[vars]
synth = "build/eco/synth"
layout = "build/compact/layout"
stage = "final"
constraints = "build/eco/src/constraints"

[files]
synth = "$synth/tcm_decoder.v"
def = "$layout/$stage.def"
gds = "$layout/final.gds"

# CELL AREA
# The base's goal plus the cells of the ring output logic.
[[goal]]
figure = "cell_area_um2"
max = 310703
