# LOADS
set_load 4 [all_outputs]

# PORT BUDGETS
# Shares of the period, counted from the mean clock arrival at the registers.
# The top's own budgets are 35% for the column inputs and 40% for col_grant, taken outside the top.
# The top's port buffers and its wires to the tile edge take a further 15%, so the column inputs
# arrive at 50% and col_grant must leave 55% to the outside. The neighbor copies come from the
# adjacent tile's column inputs through the same strip of top buffers, so they get the same 50%.
# South ports face registers of the top across the spine: 55% each way leaves 45% in the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

set column_inputs [get_ports {col_strobe* col_coarse* col_fine* col_row* nbw_* nbe_*}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $column_inputs
set_input_delay {*}$outside -min 0 $column_inputs

set grants [get_ports col_grant*]
set_output_delay {*}$outside -max [expr {0.55 * $period}] $grants
set_output_delay {*}$outside -min 0 $grants

set south_inputs [get_ports {ev0_ready ev1_ready cfg_valid cfg_write cfg_addr* cfg_wdata* acq rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max [expr {0.55 * $period}] $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

set south_outputs [get_ports {ev0_valid ev0_data* ev1_valid ev1_data* cfg_rvalid cfg_rdata* busy scan_out*}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
