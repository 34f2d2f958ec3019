current_design lidar_tile
create_clock -name clk_core -period 714.0000 [get_ports {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_a.q_reg/CLK}] [get_ports {acq}]
set_input_delay 428.4000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_a.q_reg/CLK}] [get_ports {acq}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_a.q_reg/CLK}] [get_ports {busy}]
