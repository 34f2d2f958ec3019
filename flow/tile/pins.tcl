# Pin constraints of the tile, applied before the flow places its pins on M5.
# North edge: nbw_ at the west end, then one group per column in column order (column 0 west),
# then nbe_ at the east end. South edge: lane 0 west, lane 1 east, clock, reset, configuration
# and test in the middle, and each scan chain's ports under its slice of the tile.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set corner 1.0

proc port_names {pattern} {
  set names [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  if {[llength $names] == 0} {
    utl::error FLW 921 "pins: no port matches $pattern"
  }
  return $names
}

# Bits of a bus, lowest first.
proc bus_bits {bus} {
  set bits {}
  foreach name [port_names "$bus\[*\]"] {
    regexp {\[([0-9]+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  return [lmap item [lsort -integer -index 0 $bits] {lindex $item 1}]
}

# NORTH EDGE
set columns [llength [bus_bits col_strobe]]
set groups {}
lappend groups [concat [port_names nbw_strobe] [bus_bits nbw_coarse] [bus_bits nbw_fine]]
foreach bus {col_coarse col_fine col_row} {
  set bits($bus) [bus_bits $bus]
  set share($bus) [expr {[llength $bits($bus)] / $columns}]
}
for {set column 0} {$column < $columns} {incr column} {
  set group [list [lindex [bus_bits col_strobe] $column]]
  foreach bus {col_coarse col_fine col_row} {
    set first [expr {$column * $share($bus)}]
    lappend group {*}[lrange $bits($bus) $first [expr {$first + $share($bus) - 1}]]
  }
  lappend group [lindex [bus_bits col_grant] $column]
  lappend groups $group
}
lappend groups [concat [port_names nbe_strobe] [bus_bits nbe_coarse] [bus_bits nbe_fine]]

# Each pin gets an equal share of the edge, so a group's stretch follows its pin count.
set total 0
foreach group $groups {
  incr total [llength $group]
}
set slot [expr {($width - 2 * $corner) / $total}]
set start $corner
foreach group $groups {
  set end [expr {$start + $slot * [llength $group]}]
  set_io_pin_constraint -pin_names $group -region [format "top:%.3f-%.3f" $start $end] -group -order
  set start $end
}

# SOUTH EDGE
proc south {names from to} {
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $from $to] -group -order
}
set lane0 [concat [port_names ev0_valid] [port_names ev0_ready] [bus_bits ev0_data]]
set lane1 [concat [port_names ev1_valid] [port_names ev1_ready] [bus_bits ev1_data]]
set control [concat [port_names {rst_n acq busy}] [port_names cfg_valid] [port_names cfg_write] \
  [bus_bits cfg_addr] [bus_bits cfg_wdata] [port_names cfg_rvalid] [bus_bits cfg_rdata]]
south $lane0 [expr {0.10 * $width}] [expr {0.35 * $width}]
south $lane1 [expr {0.65 * $width}] [expr {0.90 * $width}]
south [port_names clk] [expr {0.49 * $width}] [expr {0.51 * $width}]
south $control [expr {0.38 * $width}] [expr {0.62 * $width}]
south [port_names {scan_en test_mode}] [expr {0.45 * $width}] [expr {0.55 * $width}]

set chains [llength [bus_bits scan_in]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {($chain + 0.5) * $width / $chains}]
  south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$centre - 2.0}] [expr {$centre + 2.0}]
}
