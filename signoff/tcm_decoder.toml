include = "signoff/tcm_decoder_common.toml"
design = "design.json"

# A trial run on an earlier stage or other folders: -D stage=place -D layout=DIR -D synth=DIR
[vars]
synth = "build/synth"
layout = "build/layout"
stage = "final"
constraints = "constraints"

[files]
synth = "$synth/tcm_decoder.v"
def = "$layout/$stage.def"
gds = "$layout/final.gds"

# CELL AREA
# Release 1.1's goal of 305,000 um2, set to save area against release 1.0
# (316,338 um2 in run trial-06), plus the 5,703 um2 of the spare cells of
# release 1.2.
[[goal]]
figure = "cell_area_um2"
max = 310703

# SPARES
# The spare cells of release 1.2 (spare_*) have tied inputs and open
# outputs. The structure check reports none of them, and an [[allow]]
# entry for them fails as a name that matches no finding, so they are not
# listed. The floorplan and scan check counts them apart.
