source constraints/gongga_mcl.func.sdc

# An uncertainty of two thirds of the period, which no path can meet.
set_clock_uncertainty -setup 600 [get_clocks core_clk]
