source constraints/gongga_mcl.func.sdc

# 400 ps ahead of the clock pin, which puts every sink over the insertion limit.
set_clock_latency -source 400 [get_clocks core_clk]
