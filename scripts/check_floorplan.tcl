# Holds a placed level to its floorplan and scan targets, from a database and a file of targets.
# SESSION_ARGS: DATABASE TARGETS [CHANGE]. TARGETS is a Tcl file that calls the checks below;
# CHANGE, a script that edits the database in this session first, serves the failing test cases.
# Exit 1 on any failure, and also when a check cannot run.
set failures 0
set checks 0

proc result {ok text} {
  incr ::checks
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc block {} {
  ord::get_db_block
}

proc physical_only {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} $master
}

# UTILIZATION
# Cells and taps over the core, as the sign-off placement figures count it.
proc check_utilization {least most} {
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set share [expr {$area / $core_area}]
  result [expr {$share >= $least && $share <= $most}] \
    [format "utilization %.3f within %.2f to %.2f (cells %.1f um2, core %.1f um2)" $share $least $most $area $core_area]
}

# OUTLINE
proc check_aspect {ratio tolerance} {
  set die [[block] getDieArea]
  set actual [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($actual - $ratio) <= $tolerance}] \
    [format "die %.3f x %.3f um, aspect %.3f against %.3f" [microns [$die dx]] [microns [$die dy]] $actual $ratio]
}

# KEEP-OUTS
# Every cell lies inside the core, and none overlaps a hard placement blockage or a region given
# here as {llx lly urx ury} in microns.
proc check_keepouts {{regions {}}} {
  set core [[block] getCoreArea]
  set boxes {}
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [[$blockage getBBox] getBox]
    }
  }
  foreach region $regions {
    lappend boxes [lmap value $region {ord::microns_to_dbu $value}]
  }
  set outside 0
  set inside 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr outside
    }
    foreach keepout $boxes {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr inside
      }
    }
  }
  result [expr {$outside == 0}] "cells outside the core: $outside"
  result [expr {$inside == 0}] "cells in [llength $boxes] keep-outs: $inside"
}

# PINS
proc pin_place {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set die [[block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
      set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      return [list $side [[$box getTechLayer] getName] $x $y]
    }
  }
  return {none none 0 0}
}

proc ports {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# All ports matching the patterns lie on one side and layer.
proc check_pins {side layer patterns} {
  set wrong {}
  set count 0
  foreach pattern $patterns {
    set names [ports $pattern]
    if {[llength $names] == 0} {
      result 0 "pins: no port matches $pattern"
      continue
    }
    foreach name $names {
      incr count
      lassign [pin_place $name] actual_side actual_layer
      if {$actual_side ne $side || $actual_layer ne $layer} {
        lappend wrong "$name ($actual_side $actual_layer)"
      }
    }
  }
  result [expr {[llength $wrong] == 0}] "pins on $side $layer: $count ports, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# Groups of ports follow each other along a side (west to east, or south to north), each group
# wholly before the next.
proc check_order {side groups} {
  set index [expr {$side in {north south} ? 2 : 3}]
  set previous ""
  set broken {}
  set number 0
  foreach group $groups {
    set low ""
    set high ""
    foreach name $group {
      set position [lindex [pin_place $name] $index]
      if {$low eq "" || $position < $low} { set low $position }
      if {$high eq "" || $position > $high} { set high $position }
    }
    if {$previous ne "" && $low <= $previous} {
      lappend broken $number
    }
    set previous $high
    incr number
  }
  result [expr {[llength $broken] == 0}] "order of [llength $groups] pin groups on $side: out of order at groups [lrange $broken 0 4]"
}

# MACROS
proc check_macros {pattern orientations} {
  set wrong {}
  set count 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    incr count
    if {[$inst getOrient] ni $orientations} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "macros $pattern: $count, [llength $wrong] not in $orientations [lrange $wrong 0 3]"
}

# ROUTING LAYERS
# The flow's top routing layer equals the locked one, no signal pin lies above it, and the
# supply pins lie on the locked supply layer.
proc check_layers {limits} {
  set text [read [set channel [open $limits]]]
  close $channel
  if {![regexp {top_layer\s*=\s*"([^"]+)"} $text -> top] || ![regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> supply]} {
    error "no \[routing\] layers in $limits"
  }
  result [expr {$::env(MAX_ROUTING_LAYER) eq $top}] "flow MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) against $top"
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top] getRoutingLevel]
  set high {}
  set supply_wrong {}
  foreach bterm [[block] getBTerms] {
    set kind [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$kind in {POWER GROUND}} {
          if {[$layer getName] ne $supply} { lappend supply_wrong [$bterm getName] }
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  result [expr {[llength $high] == 0}] "signal pins above $top: [llength $high]"
  result [expr {[llength $supply_wrong] == 0}] "supply pins off $supply: [llength $supply_wrong]"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through scan inputs and buffers to its scan_out port.
proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# From a net, the next scan input or scan_out port, through buffers and inverters only.
proc next_stage {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]] && [$port getIoType] eq "OUTPUT"} {
          return [list port $port]
        }
      }
      foreach load [net_loads $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$load getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return {open {}}
}

proc trace_chain {start} {
  set bterm [[block] findBTerm $start]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {0 none {}}
  }
  set net [$bterm getNet]
  set seen {}
  while {[llength $seen] < 200000} {
    lassign [next_stage $net] kind object
    if {$kind eq "port"} {
      return [list [llength $seen] [$object getName] $seen]
    }
    if {$kind eq "open"} {
      return [list [llength $seen] open $seen]
    }
    if {[$object getName] in [lrange $seen end-2 end]} {
      return [list [llength $seen] loop $seen]
    }
    lappend seen [$object getName]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list [llength $seen] open $seen]
    }
  }
  return [list [llength $seen] loop $seen]
}

proc check_scan {chains {tolerance 1}} {
  set inputs [ports scan_in*]
  result [expr {[llength $inputs] == $chains}] "scan_in ports: [llength $inputs] against $chains chains"
  set lengths {}
  set covered {}
  foreach input $inputs {
    lassign [trace_chain $input] length end seen
    regexp {\[([0-9]+)\]} $input -> index
    result [string equal $end "scan_out\[$index\]"] "chain $input: $length flops, ends at $end"
    lappend lengths $length
    lappend covered {*}$seen
  }
  set flops 0
  foreach inst [[block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { incr flops }
  }
  set unique [llength [lsort -unique $covered]]
  result [expr {$unique == $flops && [llength $covered] == $flops}] "flops in chains: $unique of $flops"
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {$spread <= $tolerance}] "chain lengths $lengths, spread $spread within $tolerance"
  }
}

# RUN
lassign $::env(SESSION_ARGS) database targets change
if {[catch {
  read_db $database
  if {$change ne ""} {
    source $change
  }
  source $targets
} message]} {
  puts "FAIL the check could not run: $message"
  exit 1
}
puts "$checks checks, $failures failed"
if {$failures > 0 || $checks == 0} {
  exit 1
}
