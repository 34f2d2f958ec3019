# Netlist of one layout database, without the cells that have no signal pins (taps, fill, decaps).
set odb $::env(EQCHECK_DATABASE)
set netlist $::env(EQCHECK_NETLIST)

read_db $odb

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "Wrote $netlist from $odb, without [llength $physical] physical-only cell types"
