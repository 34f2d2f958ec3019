# SHIFT CLOCK
set clock clk_shift
set period 10000
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]
