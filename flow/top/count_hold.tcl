# Hold buffers of the top by the path they pad: tile column inputs, scan shift, control to core,
# and other. Each buffer of a chain takes the class of the pins that the chain ends on and of the
# cell that starts it.
# SESSION_ARGS: DATABASE REPORT
source [file join [file dirname [info script]] .. common load.tcl]
lassign [session_args 2] odb report

set ::env(CORNERS) ""
set block ""
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $odb
set block [ord::get_db_block]

proc hold_buffer {inst} {
  regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} [$inst getName]
}

proc buffer_like {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK DOMAIN OF A REGISTER
# The clock pin traced back through buffers, inverters and gates; the control clock is the one
# behind the divider's gate.
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL"} { return none }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    set driver [driver_of $net]
    if {$driver eq ""} { return core }
    set source [$driver getInst]
    if {[string match *u_ctrl_clock_gate* [$source getName]]} { return ctrl }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$source findITerm A]
    } else {
      return logic
    }
  }
  return deep
}

# START OF A CHAIN
# Back through hold buffers and port buffers to a port or the first other cell.
proc chain_start {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list open ""] }
    if {[llength [$net getBTerms]] > 0} { return [list port ""] }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list open ""] }
    set inst [$driver getInst]
    if {![buffer_like $inst]} { return [list cell $inst] }
  }
  return [list deep ""]
}

# ENDS OF A CHAIN
# Forward through buffers to the input pins that take the signal; output ports count as ends.
proc chain_ends {inst} {
  set ends {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[buffer_like $load]} {
        lappend queue $load
      } else {
        lappend ends [list pin $iterm]
      }
    }
  }
  return $ends
}

proc classify {inst} {
  set ends [chain_ends $inst]
  set tile_columns 0
  set scan 0
  set other_ends 0
  set end_domains {}
  foreach end $ends {
    lassign $end kind object
    if {$kind eq "port"} {
      if {[string match scan_out* $object]} { incr scan } else { incr other_ends }
      continue
    }
    set load [$object getInst]
    set master [$load getMaster]
    set term [[$object getMTerm] getName]
    if {[$master isBlock] && [string match lidar_tile [$master getName]]} {
      if {[string match col_* $term]} {
        incr tile_columns
      } elseif {[string match scan_in* $term]} {
        incr scan
      } else {
        incr other_ends
      }
    } elseif {[string match SDF* [$master getName]] && $term eq "SI"} {
      incr scan
    } else {
      incr other_ends
      if {[$load findITerm CLK] ne "NULL"} {
        lappend end_domains [clock_domain $load]
      }
    }
  }
  if {$tile_columns > 0} { return tile_column_inputs }
  if {$scan > 0 && $other_ends == 0} { return scan_shift }
  lassign [chain_start $inst] kind start
  if {$kind eq "cell" && [$start findITerm CLK] ne "NULL"} {
    set start_domain [clock_domain $start]
    foreach domain $end_domains {
      if {$domain ne $start_domain && "ctrl" in [list $domain $start_domain]} {
        return control_to_core
      }
    }
  }
  return other
}

set classes [dict create tile_column_inputs 0 scan_shift 0 control_to_core 0 other 0]
set area [dict create tile_column_inputs 0.0 scan_shift 0.0 control_to_core 0.0 other 0.0]
set total 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  set class [classify $inst]
  set master [$inst getMaster]
  dict incr classes $class
  dict set area $class [expr {[dict get $area $class] + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr total
}

set out [open $report w]
puts $out "hold_buffers $total"
dict for {class count} $classes {
  puts $out [format "hold_buffers_%s %d area_um2 %.1f" $class $count [dict get $area $class]]
}
close $out
puts "hold buffers: $total, [join [lmap {class count} $classes {list $class $count}] {, }]"
