# BANK CLOCK PINS BACK ON THEIR GATES
set block [ord::get_db_block]
foreach record $::bank_clock_pins {
  lassign $record inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 935 "clock tree: cannot put $inst_name/$pin back on $net_name"
  }
  [$inst findITerm $pin] connect $net
}
utl::info FLW 936 "Clock tree: [llength $::bank_clock_pins] bank clock pins back on their gates"

# PORT BUDGETS AFTER THE TREE
# The constraints are read again once the tree exists, so that every port delay counts from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

# BANK GATES AHEAD OF THE BANK REGISTERS
# The macro's inputs need 50 ps of hold after rclk and wclk, and most come straight from the
# engine registers. Each bank's read and write gates are therefore hung on one net of the
# register tree, high enough that the macro's clock pins lead the mean of the bank's registers
# by BANK_CLOCK_LEAD_PS at the fast corner. Sharing one net keeps rclk and wclk balanced for
# the increment from rdata_out to wdata_in.
#
# A clock pin of the macro loads its gate with 25 fF, which an ICGx1 drives with edges of
# 300 ps at the slow corner, so both gates become ICGx4 and move beside the macro's pins.
set lead $::env(BANK_CLOCK_LEAD_PS)
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

proc ::clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The nets of the register tree from this one up to the slice tap, through buffers only.
proc ::tree_chain {net} {
  set chain [list $net]
  while 1 {
    set driver [::clock_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [string match clock_trunk_* [$net getName]]} break
    lappend chain $net
  }
  return $chain
}

proc ::fast_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_min_rise
}

# Arrival at the output of the buffer that drives a net.
proc ::net_arrival {net} {
  set driver [::clock_driver $net]
  set name [get_full_name [get_cells [[$driver getInst] getName]]]
  ::fast_arrival $name/[[$driver getMTerm] getName]
}

proc ::mean_register_arrival {prefix} {
  set times {}
  foreach pin [get_pins -hierarchical ${prefix}*/CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} continue
    lappend times [get_property $pin arrival_min_rise]
  }
  if {[llength $times] == 0} {
    utl::error FLW 937 "clock tree: no registers under $prefix"
  }
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

proc ::hang_gates {gates net} {
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    if {[$clock getNet] ne $net} {
      $clock disconnect
      $clock connect $net
    }
  }
}

# One record a bank: macro name, register prefix, gates, tree chain above the read gate.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  set gates {}
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set driver [::clock_driver [$iterm getNet]]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 938 "clock tree: $name/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {$x - [$gate_master getWidth] - 54}]
    }
    $gate swapMaster $gate_master
    $gate setLocation [expr {($x / 54) * 54}] [expr {$y - 270}]
    $gate setPlacementStatus PLACED
    lappend gates $gate
  }
  regsub {u_ram\.u_macro$} $name "" prefix
  set chain [::tree_chain [[[lindex $gates 0] findITerm CLK] getNet]]
  ::hang_gates $gates [lindex $chain 0]
  lappend banks [list $name $prefix $gates $chain]
}
detailed_placement
estimate_parasitics -placement

# First choice by the arrivals along the chain, with the gate's own delay as it stands on the
# first net; then one net higher for each bank still short of its lead, for two rounds.
set levels {}
foreach bank $banks {
  lassign $bank name prefix gates chain
  set target [expr {[::mean_register_arrival $prefix] - $lead}]
  set macro_time [expr {max([::fast_arrival $name/rclk], [::fast_arrival $name/wclk])}]
  set gate_delay [expr {$macro_time - [::net_arrival [lindex $chain 0]]}]
  set level 0
  while {$level < [llength $chain] - 1 && [::net_arrival [lindex $chain $level]] + $gate_delay > $target} {
    incr level
  }
  ::hang_gates $gates [lindex $chain $level]
  lappend levels $level
}
estimate_parasitics -placement

for {set round 0} {$round < 2} {incr round} {
  set moved 0
  set index 0
  foreach bank $banks {
    lassign $bank name prefix gates chain
    set level [lindex $levels $index]
    set target [expr {[::mean_register_arrival $prefix] - $lead}]
    set macro_time [expr {max([::fast_arrival $name/rclk], [::fast_arrival $name/wclk])}]
    if {$macro_time > $target && $level < [llength $chain] - 1} {
      incr level
      ::hang_gates $gates [lindex $chain $level]
      lset levels $index $level
      incr moved
    }
    incr index
  }
  if {$moved == 0} break
  estimate_parasitics -placement
}

# A leaf buffer left without loads goes.
set removed 0
set leaves [lsort -unique [lmap bank $banks {[lindex $bank 3 0] getName}]]
foreach name $leaves {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[::clock_driver $net] getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 942 "Clock tree: $removed leaf buffers without loads removed"

set index 0
foreach bank $banks {
  lassign $bank name prefix gates chain
  set registers [::mean_register_arrival $prefix]
  set macro_time [expr {max([::fast_arrival $name/rclk], [::fast_arrival $name/wclk])}]
  utl::info FLW 940 [format "Clock tree: %s on %s, %d levels up: clock pins %.1f ps, registers %.1f ps,\
    lead %.1f ps (fast)" $name [[[[lindex $gates 0] findITerm CLK] getNet] getName] [lindex $levels $index] \
    $macro_time $registers [expr {$registers - $macro_time}]]
  incr index
}

source [file join [file dirname [info script]] scan_order.tcl]

# CLOCK NETWORK KEPT
# Setup repair may otherwise move sinks along the tree, which undoes the balance above.
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  set driver [::driver_of $net]
  if {$driver ne ""} {
    [$driver getInst] setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 944 "Clock tree: $kept clock drivers and their nets kept from repair"

# SETUP REPAIR
# Setup only, with both corners loaded. Hold is repaired after routing, one mode at the fast
# corner a session, as sign-off times it (eco_hold.tcl).
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 941 "Placement violations after the tree: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
