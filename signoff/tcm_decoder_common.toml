include = "signoff/tcm_decoder.limits.toml"
patience = 2

# The layout uses a run-time copy of the SRAM's LEF that gives every input
# pin an antenna gate area, which the kit's LEF leaves out (make views).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/shift.sdc"]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.enable_ack", "u_ring.enable_request", "u_ring.snapshot_ack", "u_ring.snapshot_request"]
reason = "toggle requests of the enable and snapshot handshakes, the toggle acknowledge of the enable and the two bits of the snapshot acknowledge code, each through a two-flop sync_bit"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "outside reset pins, each released through its own two-flop reset_sync"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives both resets as timed inputs"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_hold", "u_ring.enable_hold"]
to = ["u_ring.shadow", "u_ring.enables"]
reason = "hold registers without reset, read only after the acknowledge has crossed, and not changed again until the next request has crossed; the snapshot acknowledge is set a cycle after the load and a core reset clears it to a code that answers no request, so a load that a reset cuts is never read; a ring reset cannot cut the load of the enable hold register, because ring_rst_n changes at least 5 ns away from a rising edge of ring_clk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into four chains after global placement; the RTL ties scan_out low"
