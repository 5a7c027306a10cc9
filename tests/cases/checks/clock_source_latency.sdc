source constraints/gongga_mcl.func.sdc

# At the 1.125 GHz grade alone, 400 ps ahead of the clock pin, which puts every sink over the insertion
# limit. The 1.2 GHz grade keeps the committed constraints.
if {$core_period == 889} {
  set_clock_latency -source 400 [get_clocks core_clk]
}
