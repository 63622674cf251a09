include = "signoff/tcm_decoder.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tcm_decoder.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
