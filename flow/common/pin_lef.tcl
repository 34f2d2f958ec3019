# First abstract of the tile from its floorplan: outline, pins and power pins, before placement.
source [file dirname [info script]]/load.tcl
lassign [session_args 2] odb lef

load_tile_database $odb
source $::env(PRE_IO_PLACEMENT_TCL)
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
write_abstract_lef -bloat_occupied_layers $lef
puts "Wrote $lef"
