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
# The goal is the base's plus the ring output logic, which is synthesized
# here where the ECO took spares: its register (sdfrtn_1 after the scan
# swap, 31.28 um2), the bypass mux2_1 (11.26), the reset or2_1 (6.26) and
# the port buffer buf_4 (7.51), 310,759 um2 in all.
[[goal]]
figure = "cell_area_um2"
max = 310759
