lassign $::env(SESSION_ARGS) database netlist
if {$netlist eq ""} {
  error "expected a database and a netlist path in SESSION_ARGS"
}

read_db $database

# Cells without signal pins (taps, fillers) have no simulation model. They are taken out
# of this session's copy only, which is never saved.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "Netlist of $database written to $netlist, without $removed cells that have no signal pins"
