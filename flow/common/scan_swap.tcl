# Swaps every plain rising-edge flop for the kit's mux-scan flop of the same drive and flavour.
# The scan enable of each new flop joins scan_en at once; its scan input stays open until the
# chains are stitched by location after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set enable_net [$scan_enable getNet]

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend plain [list $inst $drive $flavour]
  }
}

set swapped 0
foreach entry $plain {
  lassign $entry inst drive flavour
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 902 "scan swap: no SDFHx${drive}_ASAP7_75t_$flavour in the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

# Clock gates that synthesis added, with the test input open or tied, get the scan enable too.
proc tied_or_open {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIE* [[[$iterm getInst] getMaster] getName]]
    }
  }
  expr {[llength [$net getBTerms]] == 0}
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {![tied_or_open $net]} continue
  if {$net ne "NULL"} {
    $test disconnect
  }
  $test connect $enable_net
  incr gates
}

puts "Scan swap: $swapped flops to SDFH, $gates clock gates joined to scan_en"
