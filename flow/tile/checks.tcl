# Floorplan and scan targets of the tile, for the project's floorplan check.

# OUTLINE AND UTILIZATION
# Placed cells, before the clock tree and hold repair, should stay below the routed target of 68%.
check_aspect 2.0 0.01
check_utilization 0.50 0.68
check_keepouts

# PINS
check_pins north M5 {col_* nbw_* nbe_*}
check_pins south M5 {ev0_* ev1_* cfg_* clk rst_n acq busy scan_en test_mode scan_in* scan_out*}

# Column groups in column order, column 0 at the west end, between the two neighbor groups.
set columns [llength [ports col_strobe*]]
set groups [list [ports nbw_*]]
for {set column 0} {$column < $columns} {incr column} {
  set group [list "col_strobe\[$column\]" "col_grant\[$column\]"]
  foreach bus {col_coarse col_fine col_row} {
    set width [expr {[llength [ports $bus*]] / $columns}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend group "$bus\[[expr {$column * $width + $bit}]\]"
    }
  }
  lappend groups $group
}
lappend groups [ports nbe_*]
check_order north $groups
check_order south [list [ports ev0_*] [ports ev1_*]]

# ROUTING LAYERS
check_layers signoff/lidar_tile.limits.toml

# SCAN
# Four balanced chains, as many as the package's TILE_SCAN_CHAINS.
set package [open rtl/common/lidar_pkg.sv]
regexp {TILE_SCAN_CHAINS\s*=\s*([0-9]+)} [read $package] -> chains
close $package
check_scan $chains 1
