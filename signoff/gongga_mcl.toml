# The 1.125 GHz grade of the top. The layout, its budgets and its exceptions are common to both grades.
include = ["signoff/gongga_mcl.limits.toml", "signoff/gongga_mcl.base.toml", "signoff/gongga_mcl.bumps.toml"]
design = "design.json"
# The DRC deck alone runs for hours on this die, so every time-out is tripled.
patience = 3

# LAYOUT
# The base settings are shared with revision C, which reads its own layout, so the files stand here.
[files]
synth = "build/gongga_mcl/1_synth.v"
def = "build/gongga_mcl/6_final.def"
gds = "build/gongga_mcl/6_final.gds"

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
# The slice's views and its own whole sign-off of the same GDS in this grade, which must run first.
[[macro]]
name = "mcl_slice"
lef = "build/mcl_slice/views/mcl_slice.lef"
gds = "build/mcl_slice/views/mcl_slice.gds"
lib = { slow = "build/mcl_slice/views/mcl_slice_slow.lib", typical = "build/mcl_slice/views/mcl_slice_typical.lib", fast = "build/mcl_slice/views/mcl_slice_fast.lib" }
report = "build/signoff/mcl_slice/report.json"
