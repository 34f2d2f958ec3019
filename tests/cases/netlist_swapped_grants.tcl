# Copies a netlist with the nets of col_grant[0] and col_grant[1] exchanged, a wiring fault at
# the ports that the equivalence check must report as a difference.
# Usage: tclsh netlist_swapped_grants.tcl NETLIST COPY
lassign $argv source copy
if {$copy eq ""} {
  puts stderr "usage: netlist_swapped_grants.tcl NETLIST COPY"
  exit 1
}

set file [open $source r]
set text [read $file]
close $file

set first {col_grant[0]}
set second {col_grant[1]}
set count [regsub -all {col_grant\[0\]} $text "@FIRST@" text]
incr count [regsub -all {col_grant\[1\]} $text "@SECOND@" text]
if {$count < 2} {
  puts stderr "netlist_swapped_grants.tcl: $source does not connect $first and $second"
  exit 1
}
set text [string map [list @FIRST@ $second @SECOND@ $first] $text]

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "netlist_swapped_grants.tcl: $first and $second exchanged at $count connections"
