# The 1.125 GHz grade of the slice. The layout, its budgets and its exceptions are common to both grades.
include = ["signoff/mcl_slice.limits.toml", "signoff/mcl_slice.base.toml"]
design = "designs/mcl_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/mcl_slice.func.sdc"]
vars = { CORE_PERIOD = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/mcl_slice.shift.sdc"]
vars = { CORE_PERIOD = "889" }

# SRAM POWER
# The memories' typical view charges 3.15 to 3.20 mW a macro at 1.125 GHz (run slice-route-3). The
# specification counts at least 2.0 mW per 256x64 or 256x32 and 3.5 mW per 256x128, so the drop analysis
# keeps the view's figure for the first two and adds the 0.35 mW that the 256x128 banks lack.
[power]
macro_mw.fakeram_256x128 = 0.35
