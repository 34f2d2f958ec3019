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

# The nets of the register tree from this one up to the root, through buffers only.
proc ::tree_chain {net} {
  set chain [list $net]
  while 1 {
    set driver [::clock_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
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
  while {$level < [llength $chain] - 2 && [::net_arrival [lindex $chain $level]] + $gate_delay > $target} {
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
    if {$macro_time > $target && $level < [llength $chain] - 2} {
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

# TILE CLOCK PINS ON THE TOP'S MEAN ARRIVAL
# The tree builder sees a tile's clock pin as a leaf, so the tile's registers come one tile
# insertion delay after it and land ahead of the top's registers. Flat, that moves the mean
# arrival that port budgets count from. Each tile's pin gets buffers in series until its
# registers, at the insertion delay of the tile's own routed tree, reach the mean arrival of the
# top's registers at the fast corner; the slow corner is reported beside it.
proc ::read_insertion {corner} {
  set path [file join [file dirname $::env(TILE_SLOW_LIB)] lidar_tile_insertion_$corner.txt]
  if {![file readable $path]} {
    utl::error FLW 946 "clock tree: no tile insertion report $path"
  }
  set stream [open $path]
  set line [read $stream]
  close $stream
  if {![regexp {early_mean_ps ([-0-9.]+) late_mean_ps ([-0-9.]+)} $line -> early late]} {
    utl::error FLW 947 "clock tree: cannot read $path"
  }
  return [list $early $late]
}

proc ::top_register_means {} {
  set early {}
  set late {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  set count [expr {double([llength $early])}]
  list [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}]
}

lassign [::read_insertion fast] tile_fast_early tile_fast_late
lassign [::read_insertion slow] tile_slow_early tile_slow_late
set tile_buffer [[ord::get_db] findMaster $::env(TILE_CLOCK_BUFFER)]
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lidar_tile"} continue
  $inst getName
}]]
set stages [dict create]
foreach name $tiles {
  dict set stages $name 0
}

# One stage a round on every tile still short by more than half a stage.
for {set round 0} {$round < $::env(TILE_CLOCK_MAX_STAGES)} {incr round} {
  lassign [::top_register_means] top_fast top_slow
  set added 0
  foreach name $tiles {
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    set pin [get_full_name [get_cells $name]]/clk
    set short [expr {$top_fast - ([::fast_arrival $pin] + $tile_fast_early)}]
    if {$short < $::env(TILE_CLOCK_STEP_PS) / 2.0} continue
    set stage [dict get $stages $name]
    set index [regsub -all {[^0-9]} $name ""]
    set buffer [odb::dbInst_create $block $tile_buffer tile_clock_delay_${index}_$stage]
    set out [odb::dbNet_create $block tile_clock_delay_net_${index}_$stage]
    $out setSigType CLOCK
    set net [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation [expr {(($x - 1080 * ($stage + 1)) / 54) * 54}] [expr {(($y - 2160) / 270) * 270}]
    $buffer setPlacementStatus PLACED
    dict incr stages $name
    incr added
  }
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}

lassign [::top_register_means] top_fast top_slow
foreach name $tiles {
  set pin [get_full_name [get_cells $name]]/clk
  set fast_pin [::fast_arrival $pin]
  set slow_pin [get_property [get_pins $pin] arrival_max_rise]
  utl::info FLW 948 [format "Clock tree: %s, %d stages: tile registers %.1f ps against the top's %.1f ps (fast),\
    %.1f ps against %.1f ps (slow)" $name [dict get $stages $name] [expr {$fast_pin + $tile_fast_early}] $top_fast \
    [expr {$slow_pin + $tile_slow_late}] $top_slow]
}

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
optimize_mirroring
utl::info FLW 941 "Placement violations after the tree: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
