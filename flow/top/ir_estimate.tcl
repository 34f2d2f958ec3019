# STATIC DROP ESTIMATE OF THE TOP GRID
# The tile's Liberty carries no power, and the bank's only its clock pins'
# energy, so this session gives each a stand-in: a leakage of IR_TILE_MW and
# IR_BANK_MW milliwatts in scratch copies of their views. The top's own cells
# run at an input activity of IR_ACTIVITY. The figures serve to compare grids;
# sign-off measures the drop at the workload's power.
source [file join [file dirname [info script]] .. common load.tcl]
lassign [session_args 2] odb folder
file mkdir $folder

# STAND-IN VIEWS
proc stand_in {lib cell milliwatts out} {
  set text [read [set channel [open $lib]]]
  close $channel
  regexp {leakage_power_unit\s*:\s*"?1([a-z]W)} $text -> unit
  set scale [dict get {pW 1e9 nW 1e6 uW 1e3 mW 1.0} $unit]
  set value [expr {$milliwatts * $scale}]
  regsub -all {\n\s*cell_leakage_power\s*:[^;]*;} $text "" text
  set pattern [string map [list NAME $cell] {(cell *\("?NAME"?\) *\{)}]
  if {![regsub $pattern $text "\\1\n    cell_leakage_power : $value;" text]} {
    error "no cell $cell in $lib"
  }
  set channel [open $out w]
  puts -nonewline $channel $text
  close $channel
}
stand_in $::env(TILE_SLOW_LIB) lidar_tile $::env(IR_TILE_MW) $folder/lidar_tile_power.lib
stand_in $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib fakeregfile_128x64 $::env(IR_BANK_MW) \
  $folder/fakeregfile_128x64_power.lib

# DESIGN
foreach lib $::env(WC_NLDM_LIB_FILES) {
  read_liberty $lib
}
read_liberty $folder/lidar_tile_power.lib
read_liberty $folder/fakeregfile_128x64_power.lib
read_db $odb
read_sdc $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement
set_power_activity -input -activity $::env(IR_ACTIVITY)

# POWER AND DROP
report_power > $folder/power.txt
set supply [lindex [split [exec head -1 $folder/VDD.vsrc] ,] 3]
set summary [open $folder/summary.txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $folder/$net.vsrc -voltage_file $folder/$net.voltage.csv \
    -error_file $folder/$net.errors.txt

  # worst pin of the net
  set worst -1.0
  set channel [open $folder/$net.voltage.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance ($x, $y)"
    }
  }
  close $channel
  puts $summary [format "%s worst_drop_pct %.2f at %s" $net [expr {100.0 * $worst / $supply}] $where]
}
close $summary
puts [exec cat $folder/summary.txt]
