# STATIC DROP INSIDE THE TILE
# The routed tile, fed at its M6 supply pins, whose voltage the top sets. It is
# solved once for each tile instance of the top, with that instance's activity:
# every cell's power from the activity, times IR_SCALE, is given to the grid
# analysis in place of its own, so leakage scales too.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] rails.tcl]
power_args {POWER_LIBS POWER_TILE_DB POWER_TILE_SDC POWER_TILE_SPEF POWER_SAIF POWER_SCOPE POWER_TILES POWER_OUT
  IR_SCALE IR_VOLTS}
file mkdir $::env(POWER_OUT)

read_typical_libraries
read_db $::env(POWER_TILE_DB)
read_sdc $::env(POWER_TILE_SDC)
read_spef $::env(POWER_TILE_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl
check_resistances

set volts $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# EACH TILE INSTANCE
set lines {}
for {set tile 0} {$tile < $::env(POWER_TILES)} {incr tile} {
  read_saif -scope "$::env(POWER_SCOPE)/g_tile\[$tile\].u_tile" $::env(POWER_SAIF)
  set milliwatts [scale_cell_powers $::env(IR_SCALE) {}]
  set folder $::env(POWER_OUT)/tile_$tile
  file mkdir $folder
  set line [list tile $tile scale $::env(IR_SCALE) volts $volts power_mw [format %.4f $milliwatts] \
    analyzed_mw [format %.4f [expr {$::env(IR_SCALE) * $milliwatts}]]]
  foreach net {VDD VSS} {
    lassign [read_drops [solve_rail $net $folder] $net $volts] worst where
    lappend line ${net}_mv [format %.4f [expr {1000.0 * $worst}]] \
      ${net}_pct [format %.4f [expr {100.0 * $worst / $volts}]] ${net}_at [lindex $where 0]
  }
  lappend lines $line
  puts $line
}
write_lines $::env(POWER_OUT)/tile.txt $lines
