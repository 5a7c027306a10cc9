source constraints/gongga_mcl.func.sdc

# At the 1.2 GHz grade alone, an uncertainty of 600 ps, which no path can meet in 833 ps. The 1.125 GHz
# grade keeps the committed constraints.
if {$core_period == 833} {
  set_clock_uncertainty -setup 600 [get_clocks core_clk]
}
