# The core clock 10% shorter than the specification's, which flat timing must fail.
create_clock -name clk_core -period [expr {0.9 * 714}] [get_ports clk]
