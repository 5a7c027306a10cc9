# PORTS
# The locked budgets cover the functional mode. Shift mode keeps the same delays, and the scan ports
# take those of their edge: the slice's lookup budgets on the outer edges, the streams' at the south end.
[[timing.port]]
name = "lkp*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cp_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_in_sp*"
input_ns = [0.0, 0.480]

[[timing.port]]
name = "scan_out_sp*"
output_ns = [0.0, 0.480]

[[timing.port]]
name = "scan_in_s*"
input_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_out_s*"
output_ns = [0.0, 0.400]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "lkp*"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# MEMORIES INSIDE THE SLICES
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "no register of the register file is wider than 24 bits (the tick divider), so write data bits 31 to 24 are not stored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_s*", "scan_out_s*", "scan_in_sp", "scan_out_sp"]
stage = "layout"
reason = "the spine's flops are swapped for scan flops after the floorplan and stitched after the first placement, and the slices arrive stitched; the RTL ties every scan output low, and the chains also pass the spare groups' flops, whose D is tied low"

# REGISTER PORT CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle"]
reason = "request toggle on reg_clk, into u_reg_port.u_request_sync on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_toggle"]
reason = "acknowledge toggle on core_clk, into u_reg_port.u_ack_sync on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "request fields, held on reg_clk from the launch of an access until its acknowledge; the core loads them when the synchronized request toggle differs from the last one served"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
reason = "read data, loaded on core_clk in the cycle that flips the acknowledge toggle; reg_clk loads rp_rdata when the synchronized toggle arrives"

# RESETS
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice*"]
modes = ["func"]
reason = "raw core reset, into each slice's own reset synchronizer, which the slice's sign-off checks; the top sees the slice only through its timing view"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "raw core reset, into the reset synchronizer of the spine (u_core_reset_sync)"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "raw register port reset, into u_reg_port.u_reg_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_reg_port.u_reg_reset_sync.stage2"]
modes = ["func"]
reason = "synchronized register port reset, into u_reg_port.u_port_reset_sync on core_clk, which resets the core side of the handshake"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func"]
reason = "synchronized core reset, into u_reg_port.u_core_ready_sync on reg_clk, which holds rp_ack low while the core is in reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n", "u_reg_port.u_reg_reset_sync.stage2", "u_core_reset_sync.stage2"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift mode the tester drives every reset straight and holds it while the chains shift"
