# The 1.125 GHz grade of revision C, a metal-only change on release 1.2's layout of the top, at a 889 ps core period.
include = ["signoff/gongga_mcl_rev_c.limits.toml", "signoff/gongga_mcl.base.toml", "signoff/gongga_mcl.bumps.toml"]
design = "build/rev_c/design.json"
# The DRC deck alone runs for hours on this die, so every time-out is tripled.
patience = 3

# LAYOUT
# The patched top, and the resynthesized patched RTL that equivalence compares it with.
[files]
synth = "build/rev_c/1_synth.v"
def = "build/rev_c/6_final.def"
gds = "build/rev_c/6_final.gds"

# METAL-ONLY CHANGE
# The start is release 1.2's top as rebuilt from the checkout, which make check-base has matched with the
# committed digest. Every base layer, cell place, pin and clock tree cell stays, and the spine buses, the clock
# trunk and the grid on M7 to M9 keep their masks. The rebuilt database is given by its DEF, since the flow's
# database is of a newer schema than sign-off's own reader takes.
[frozen]
start = "build/gongga_mcl/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision C is a metal-only ECO on release 1.2: spare cells take the change, and no base layer changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gongga_mcl.func.sdc"]
vars = { CORE_PERIOD = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/gongga_mcl.shift.sdc"]
vars = { CORE_PERIOD = "889" }

# HARDENED SLICE
# The slice is release 1.2's, with its own whole sign-off of the same GDS in this grade, which must run first.
[[macro]]
name = "mcl_slice"
lef = "build/mcl_slice/views/mcl_slice.lef"
gds = "build/mcl_slice/views/mcl_slice.gds"
lib = { slow = "build/mcl_slice/views/mcl_slice_slow.lib", typical = "build/mcl_slice/views/mcl_slice_typical.lib", fast = "build/mcl_slice/views/mcl_slice_fast.lib" }
report = "build/signoff/mcl_slice/report.json"
