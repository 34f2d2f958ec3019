# Copies a flat netlist with some output ports turned into inner wires, so that outputs which the
# layout adds (the scan chain ends) drop out of the comparison as they drop out of the reference.
# Usage: tclsh remove_outputs.tcl NETLIST COPY PORT...
lassign $argv source copy
set ports [lrange $argv 2 end]
if {$copy eq "" || [llength $ports] == 0} {
  puts stderr "usage: remove_outputs.tcl NETLIST COPY PORT..."
  exit 1
}

set file [open $source r]
set text [read $file]
close $file

# MODULE HEADER
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text header list]} {
  puts stderr "remove_outputs.tcl: no module header in $source"
  exit 1
}
set names [string map {"\n" " " "," " "} [string range $text {*}$list]]
set kept {}
foreach name $names {
  if {$name ni $ports} {
    lappend kept $name
  }
}
set missing {}
foreach port $ports {
  if {$port ni $names} {
    lappend missing $port
  }
}
if {[llength $missing] > 0} {
  puts stderr "remove_outputs.tcl: $source has no port [join $missing {, }]"
  exit 1
}
set text [string replace $text {*}$list "\n    [join $kept ",\n    "]"]

# DECLARATIONS
# An output that also has a wire declaration loses its output line; else the line becomes a wire.
foreach port $ports {
  set pattern "\\n\\s*output\\s+(\\\[\[^\\\]\]+\\\]\\s*)?[string map {\[ \\\[ \] \\\]} $port]\\s*;"
  if {![regexp -indices $pattern $text declaration]} {
    puts stderr "remove_outputs.tcl: no output declaration of $port"
    exit 1
  }
  set line [string range $text {*}$declaration]
  set wire_pattern "\\n\\s*wire\\s+(\\\[\[^\\\]\]+\\\]\\s*)?[string map {\[ \\\[ \] \\\]} $port]\\s*;"
  if {[regexp $wire_pattern $text]} {
    set text [string replace $text {*}$declaration ""]
  } else {
    regsub {output} $line {wire} line
    set text [string replace $text {*}$declaration $line]
  }
}

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "remove_outputs.tcl: $copy without [join $ports {, }]"
