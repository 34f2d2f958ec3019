# STATIC DROP OF THE TOP GRID
# The final top with its extracted wires, fed at the bump pads on M9. The top's own
# cells take their power from the activity, each tile the standard-cell power of its
# own instance from the tile session, and each bank its Liberty figure from the
# activity (an estimate), at least POWER_BANK_FLOOR_MW. Every power is multiplied by
# IR_SCALE and given to the grid analysis in place of its own.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] cases.tcl]
source [file join [file dirname [info script]] rails.tcl]
power_args {POWER_LIBS POWER_TOP_DB POWER_TOP_SDC POWER_TOP_PARASITICS POWER_SAIF POWER_SCOPE POWER_TILES
  POWER_BANK_FLOOR_MW POWER_CASE POWER_OUT IR_SCALE IR_VOLTS IR_SOURCES IR_ROUTE_HOOK}
file mkdir $::env(POWER_OUT)

read_typical_libraries
read_db $::env(POWER_TOP_DB)
read_sdc $::env(POWER_TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The route stage's hook gives M8 and M9 the extraction rules' resistance
source $::env(IR_ROUTE_HOOK)
check_resistances

switch $::env(POWER_TOP_PARASITICS) {
  estimate {
    estimate_parasitics -placement
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  }
  default {
    read_spef $::env(POWER_TOP_PARASITICS)
  }
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# POWERS
set scale $::env(IR_SCALE)
set cells_mw [scale_cell_powers $scale {lidar_tile fakeregfile_128x64}]

set tiles [read_tiles $::env(POWER_CASE)/tiles.txt $::env(POWER_TILES)]
set tiles_mw 0.0
foreach tile $tiles {
  set name "g_tile\[[dict get $tile tile]\].u_tile"
  set milliwatts [dict get $tile total_mw]
  set tiles_mw [expr {$tiles_mw + $milliwatts}]
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $milliwatts / 1000.0}]
}

set banks_mw 0.0
set banks 0
foreach instance [get_cells -hierarchical * -filter "ref_name == fakeregfile_128x64"] {
  set milliwatts [expr {max([instance_mw $instance], $::env(POWER_BANK_FLOOR_MW))}]
  set banks_mw [expr {$banks_mw + $milliwatts}]
  set_pdnsim_inst_power -inst [get_full_name $instance] -power [expr {$scale * $milliwatts / 1000.0}]
  incr banks
}
if {$banks != 32} {
  error "$banks banks in the top, not 32"
}

set total_mw [expr {$cells_mw + $tiles_mw + $banks_mw}]
set lines [list [list scale $scale volts $::env(IR_VOLTS) cells_mw [format %.4f $cells_mw] \
  tiles_mw [format %.4f $tiles_mw] banks_estimate_mw [format %.4f $banks_mw] total_mw [format %.4f $total_mw] \
  analyzed_mw [format %.4f [expr {$scale * $total_mw}]]]]

# RAILS
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $::env(IR_VOLTS) : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set file [solve_rail $net $::env(POWER_OUT) -vsrc $::env(IR_SOURCES)/$net.vsrc]
  lassign [read_drops $file $net $::env(IR_VOLTS) {g_tile*u_tile}] worst where tile_pins
  lassign $where instance x y
  lappend lines [list net $net drop_mv [format %.4f [expr {1000.0 * $worst}]] \
    drop_pct [format %.4f [expr {100.0 * $worst / $::env(IR_VOLTS)}]] at $instance x $x y $y]

  # worst drop at each tile's supply pins
  if {[dict size $tile_pins] != $::env(POWER_TILES)} {
    error "$net reaches the pins of [dict size $tile_pins] tiles, not $::env(POWER_TILES)"
  }
  dict for {instance drop} $tile_pins {
    if {![regexp {g_tile\\?\[(\d+)\\?\]} $instance -> tile]} {
      error "no tile index in $instance"
    }
    lappend lines [list tile_pins $tile net $net drop_pct [format %.4f [expr {100.0 * $drop / $::env(IR_VOLTS)}]]]
  }
}
write_lines $::env(POWER_OUT)/top.txt $lines
puts [join $lines \n]
