# Removes the obstructions that kept M5 straps out of the north band.
foreach obstruction $::tile_band_obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "Power grid: [llength $::tile_band_obstructions] M5 pairs stop under the north band"
