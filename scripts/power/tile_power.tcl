# POWER OF EACH TILE
# The routed tile with its extracted wires, once for every tile instance of the
# top, each with the activity of that instance.
source [file join [file dirname [info script]] load.tcl]
power_args {POWER_LIBS POWER_TILE_DB POWER_TILE_SDC POWER_TILE_SPEF POWER_SAIF POWER_SCOPE POWER_TILES POWER_OUT}
file mkdir $::env(POWER_OUT)

read_typical_libraries
read_db $::env(POWER_TILE_DB)
read_sdc $::env(POWER_TILE_SDC)
read_spef $::env(POWER_TILE_SPEF)

set lines {}
for {set tile 0} {$tile < $::env(POWER_TILES)} {incr tile} {
  read_saif -scope "$::env(POWER_SCOPE)/g_tile\[$tile\].u_tile" $::env(POWER_SAIF)
  apply_extra
  set groups [power_groups]
  set line [list tile $tile annotated_pct [format %.1f [annotation_pct]]]
  foreach group {total sequential combinational clock internal switching leakage} {
    lappend line ${group}_mw [format %.4f [dict get $groups $group]]
  }
  lappend lines $line
  puts $line
  report_power > $::env(POWER_OUT)/tile_$tile.rpt
}
write_lines $::env(POWER_OUT)/tiles.txt $lines
