# The 1.2 GHz grade of the slice: the same layout as the 1.125 GHz grade, at an 833 ps core period.
include = ["signoff/mcl_slice_1200.limits.toml", "signoff/mcl_slice.base.toml"]
design = "designs/mcl_slice_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/mcl_slice.func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/mcl_slice.shift.sdc"]
vars = { CORE_PERIOD = "833" }

# SRAM POWER
# At 833 ps the memories' typical view charges about 3.4 mW a macro, still above the 2.0 mW that the
# specification counts per 256x64 or 256x32, and 0.1 mW short of its 3.5 mW per 256x128.
[power]
macro_mw.fakeram_256x128 = 0.10
