# The hand-off's constraints of one mode at one corner, written by the open timer on the
# hand-off's parasitics, as sign-off reads them. Port budgets count from the register nearest
# the mean clock arrival, which the constraints pick in the session that reads them, and which
# sign-off picks again in each mode at each corner on its own extraction; the hand-off
# therefore has a file for each mode and corner, picked on the same wires in the same timer.
# The sequential libraries are read from the run-time copies of scripts/icg_liberty.py: with
# the kit's own, the open timer passes no rising edge through a clock gate whose scan enable
# the shift mode holds at 1, and left 12,698 endpoints of the top untimed there.
# SESSION_ARGS: DEF FOLDER MODE CORNER LIBRARY_COPIES
# reads FOLDER/NAME_CORNER.spef, writes FOLDER/NAME_MODE_CORNER.sdc
source [file join [file dirname [info script]] handoff_common.tcl]
set words $::env(SESSION_ARGS)
if {[llength $words] != 5} {
  error "expected DEF FOLDER MODE CORNER LIBRARY_COPIES in SESSION_ARGS, got '$words'"
}
lassign $words def folder mode corner copies
set name $::env(DESIGN_NAME)
set spef [file join $folder ${name}_$corner.spef]
foreach input [list $def $spef $copies] {
  if {![file readable $input]} {
    error "missing input $input"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_corner $corner $copies
read_def $def
read_spef $spef
set ::clock_tree_built 1
foreach sdc [mode_constraints $mode] {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set written [file join $folder ${name}_${mode}_$corner.sdc]
write_sdc -no_timestamp $written
puts "Wrote $written"
