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

# PORTS
# The chain ends are core paths in func and keep the core budgets there. The
# functional ports keep their operating budgets in shift, and the scan, reset
# and ring ports get the specification's 20 ns against clk at 50 ns.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["scan_*", "ring_in", "ring_shift", "ring_capture", "ring_update", "ring_out", "rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# MACRO PINS
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "the SRAM view is typical only and characterized to 0.04 ns of input slew, which no cell meets at the slow corner; these pins are held to the constraints' 0.75 ns"
