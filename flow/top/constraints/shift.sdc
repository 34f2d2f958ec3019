# CLOCKS
create_clock -name clk_shift -period 10000 [get_ports clk]
set shift_period [get_property [get_clocks clk_shift] period]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: every chain shifts on the shift clock, and scan_en drives every
# clock gate's test enable, so all gates are open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macro has a typical view only, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_shift]
set inputs [get_ports -filter "direction == input" {col_* frame_start ro_* axil_* scan_in*}]
set_input_delay {*}$shift -max [expr {0.40 * $shift_period}] $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max [expr {0.40 * $shift_period}] [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# RESETS
# The resets stay asynchronous in shift mode and enter the same synchronizers.
set resets [get_ports {rst_core_n rst_ctrl_n}]
set_max_delay -ignore_clock_latency $shift_period -from $resets
set_false_path -hold -from $resets
