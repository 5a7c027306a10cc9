# Port budgets; the slice's own, derived in the physical design notes. The outer edge takes the pipe's
# budgets plus the delay of the top's port buffer in the strip beside the slice and the offset that the routed
# top shows against the slice alone.
[[timing.port]]
name = "lkp*"
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.461]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[files]
synth = "build/mcl_slice/1_synth.v"
def = "build/mcl_slice/6_final.def"
gds = "build/mcl_slice/6_final.gds"

[[allow]]
what = "unread_input"
names = ["mrsp_id[4]"]
reason = "merge ids stay below MERGE_ENTRIES (15, and never over 16), so the top bit of a merge reply's id is always 0 and the slice does not read it"

[[allow]]
what = "unread_input"
names = ["mrsp_status[0]"]
reason = "the slice parks a packet alike on NEW and MERGED, which differ only in this bit of the merge reply's status"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after the first global placement; the chains also pass the spare groups' flops, whose D is tied low, so they hold no state in the functional mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted without a clock and released through the slice's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer in test, and the tester holds the reset still while it shifts"
