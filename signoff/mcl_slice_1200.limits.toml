kind = "block"
kit = "asap7"
cells = 28000

# The 1.2 GHz grade of the lookup slice: the same layout as the 1.125 GHz grade, held to an 833 ps
# period. Of the 3% static drop per rail, the slice takes 0.8% in this grade and the top 2.2%.
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
min = 27100
max = 27200
