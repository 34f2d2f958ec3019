# Offsets of the routed layout against the placement estimate of the clock balance: the mean
# arrival at the tiles' registers and at each group of the top's, on
# extracted wires, less what the balance estimated for them, at the balance's corner.
# SESSION_ARGS: DATABASE ESTIMATE OUTPUT
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]
lassign [session_args 3] odb estimate output

set ::env(CORNERS) $::env(CLOCK_BALANCE_CORNER)
set ::clock_tree_built 1
load_tile_database $odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $output].spef
write_spef $spef
read_spef $spef
file delete $spef
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

set estimated [dict create]
set stream [open $estimate]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^estimate (\S+) (\S+)$} $line -> name value]} {
    dict set estimated $name $value
  }
}
close $stream
if {![dict exists $estimated tiles]} {
  utl::error FLW 991 "clock bias: no tiles' estimate in $estimate"
}

set tile_insertion [::tile_insertion]
set block [ord::get_db_block]
set tiles 0.0
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lidar_tile"} continue
  set tiles [expr {$tiles + [::pin_arrival [$inst findITerm clk]] + $tile_insertion}]
  incr count
}
set tiles [expr {$tiles / $count}]

set out [open $output w]
puts $out [format "bias tiles %.2f" [expr {$tiles - [dict get $estimated tiles]}]]
set missing 0
dict for {head registers} [::groups] {
  set name [$head getName]
  if {![dict exists $estimated $name]} {
    incr missing
    continue
  }
  puts $out [format "bias %s %.2f" $name [expr {[::group_mean $registers] - [dict get $estimated $name]}]]
}
close $out
utl::info FLW 992 "Clock bias: tiles [format %.1f [expr {$tiles - [dict get $estimated tiles]}]] ps,\
  [expr {[dict size [::groups]] - $missing}] groups measured, $missing without an estimate"
