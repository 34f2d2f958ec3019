# POWER OF THE TOP'S OWN LOGIC AND THE BANK MACROS
# The tiles stand here as abstracts without power, so their logic is counted in
# the tile session. The banks' power comes from their Liberty, which has a
# typical view only, and is reported apart as an estimate.
source [file join [file dirname [info script]] load.tcl]
power_args {POWER_LIBS POWER_TOP_DB POWER_TOP_SDC POWER_TOP_PARASITICS POWER_SAIF POWER_SCOPE POWER_TILES POWER_OUT}
file mkdir $::env(POWER_OUT)

read_typical_libraries
read_db $::env(POWER_TOP_DB)
read_sdc $::env(POWER_TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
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

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
apply_extra
set annotated [annotation_pct]
report_activity_annotation -report_unannotated > $::env(POWER_OUT)/top_unannotated.txt

# GROUPS AND MACROS
set groups [power_groups]
set bank_mw 0.0
set bank_floor_mw 0.0
set banks 0
set tile_abstract_mw 0.0
set tile_bank_mw [lrepeat $::env(POWER_TILES) 0.0]
foreach instance [get_cells -hierarchical *] {
  set master [get_property $instance ref_name]
  if {$master eq "fakeregfile_128x64"} {
    set value [instance_mw $instance]
    set bank_mw [expr {$bank_mw + $value}]
    set bank_floor_mw [expr {$bank_floor_mw + max($value, $::env(POWER_BANK_FLOOR_MW))}]
    incr banks
    if {![regexp {^g_tile\[(\d+)\]\.} [get_full_name $instance] -> tile]} {
      error "bank [get_full_name $instance] belongs to no tile"
    }
    lset tile_bank_mw $tile [expr {[lindex $tile_bank_mw $tile] + $value}]
  } elseif {$master eq "lidar_tile"} {
    set tile_abstract_mw [expr {$tile_abstract_mw + [instance_mw $instance]}]
  }
}
set macro_mw [dict get $groups macro]
if {abs($macro_mw - $bank_mw - $tile_abstract_mw) > 0.01 * max($macro_mw, 0.001)} {
  error "macro group $macro_mw mW is not banks $bank_mw mW plus tile abstracts $tile_abstract_mw mW"
}

set lines [list "banks $banks" "annotated_pct [format %.1f $annotated]"]
foreach group {total sequential combinational clock macro internal switching leakage} {
  lappend lines "${group}_mw [format %.4f [dict get $groups $group]]"
}
# Standard cells alone: the macro group holds the banks and the tile abstracts
lappend lines "cell_mw [format %.4f [expr {[dict get $groups total] - $macro_mw}]]"
lappend lines "bank_estimate_mw [format %.4f $bank_mw]"
lappend lines "bank_floor_mw [format %.4f $bank_floor_mw]"
lappend lines "tile_abstract_mw [format %.4f $tile_abstract_mw]"
set values {}
foreach value $tile_bank_mw {
  lappend values [format %.4f $value]
}
lappend lines "tile_bank_estimate_mw $values"
write_lines $::env(POWER_OUT)/top.txt $lines
puts [join $lines \n]
report_power > $::env(POWER_OUT)/top.rpt
