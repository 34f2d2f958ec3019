# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 under every row, vertical straps on M5 and horizontal straps on M6, which
# also carry the block's supply pins. M6 takes the current across the tile from the top's M7
# straps, so its straps are wide and dense. The rails' current reaches M5 within half a strap
# pitch, and that distance sets most of the tile's own drop: M5 pairs stand every 2.7 um.
# Over the north band the 560-bit column bus lands on M5 and runs down to the capture
# registers, so every second M5 pair stops at the band's lower edge there.
set m5_pitch 2.7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# NORTH BAND
# Obstructions over every second M5 pair keep the grid generator out of the band; they are
# removed again once the grid is built.
set block [ord::get_db_block]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer M5]
set band_bottom [expr {[$core yMax] - round($::env(TILE_NORTH_BAND) * [$core dy])}]
set pitch [ord::microns_to_dbu $m5_pitch]
set pair_start [expr {[$core xMin] + [ord::microns_to_dbu 0.3] - [ord::microns_to_dbu 0.05]}]
set pair_width [ord::microns_to_dbu [expr {0.12 * 2 + 0.072 + 0.1}]]
set ::tile_band_obstructions {}
for {set x [expr {$pair_start + $pitch}]} {$x + $pair_width < [$core xMax]} {incr x [expr {2 * $pitch}]} {
  lappend ::tile_band_obstructions [odb::dbObstruction_create $block $layer $x $band_bottom [expr {$x + $pair_width}] [$core yMax]]
}
