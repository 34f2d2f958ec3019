# CLOCKS
create_clock -name clk_core -period 714 [get_ports clk]
set core_period [get_property [get_clocks clk_core] period]

# The control clock is the core clock behind the divider's gate, whose enable
# toggles every core cycle, so it passes every second core pulse whole.
set ctrl_gate [get_pins -hierarchical *u_ctrl_clock_gate*u_icg/GCLK]
create_generated_clock -name clk_ctrl -source [get_ports clk] \
  -master_clock clk_core -edges {1 2 5} $ctrl_gate
set ctrl_period [expr {2 * $core_period}]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]

# column converters
set columns [get_ports {col_strobe* col_coarse* col_fine* col_row*}]
set_input_delay {*}$core -max [expr {0.35 * $core_period}] $columns
set_input_delay {*}$core -min 0 $columns
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports col_grant*]
set_output_delay {*}$core -min 0 [get_ports col_grant*]

# frame control
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports frame_start]
set_input_delay {*}$core -min 0 [get_ports frame_start]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports ctrl_phase]
set_output_delay {*}$core -min 0 [get_ports ctrl_phase]

# readout stream
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports ro_ready]
set_input_delay {*}$core -min 0 [get_ports ro_ready]
set stream [get_ports {ro_valid ro_data* ro_last}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $stream
set_output_delay {*}$core -min 0 $stream

# AXI4-Lite slave on the control clock
set axi_in [get_ports axil_* -filter "direction == input"]
set axi_out [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$ctrl -max [expr {0.45 * $ctrl_period}] $axi_in
set_input_delay {*}$ctrl -min 0 $axi_in
set_output_delay {*}$ctrl -max [expr {0.45 * $ctrl_period}] $axi_out
set_output_delay {*}$ctrl -min 0 $axi_out

# scan ports
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan ports carry data only while scan_en is high, and the shift mode times
# them on the shift clock. In this mode the long runs between the tiles' chain
# ends and the south edge need not meet the core clock; their hold stays timed.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# RESETS
# Both resets are asynchronous at the pins and each enters a two-flop
# synchronizer on the core clock. One core period bounds the wire to the first
# stage; there is no hold relation to any clock.
set resets [get_ports {rst_core_n rst_ctrl_n}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets
