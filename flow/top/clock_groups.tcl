# Clock groups of the top: each register's head is the first clock gate above it that hangs on
# a tap's tree, or the tap's own buffer for a register without a gate. Shared by the balance after
# the tree and by the measurement of its estimate against the routed layout.
proc ::read_insertion {corner} {
  set path [file join [file dirname $::env(TILE_SLOW_LIB)] lidar_tile_insertion_$corner.txt]
  if {![file readable $path]} {
    utl::error FLW 946 "clock balance: no tile insertion report $path"
  }
  set stream [open $path]
  set line [read $stream]
  close $stream
  if {![regexp {early_mean_ps ([-0-9.]+) late_mean_ps ([-0-9.]+)} $line -> early late]} {
    utl::error FLW 947 "clock balance: cannot read $path"
  }
  return [list $early $late]
}

proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Arrivals are late ones at the slow corner or early ones at the fast corner, as
# CLOCK_BALANCE_CORNER says; with both corners loaded, the latest and earliest are those.
proc ::pin_arrival {iterm} {
  set name [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
  if {$::env(CLOCK_BALANCE_CORNER) eq "slow"} {
    return [get_property [get_pins $name] arrival_max_rise]
  }
  get_property [get_pins $name] arrival_min_rise
}

# The tile's own insertion to its registers, late at the slow corner or early at the fast one.
proc ::tile_insertion {} {
  lassign [::read_insertion $::env(CLOCK_BALANCE_CORNER)] early late
  expr {$::env(CLOCK_BALANCE_CORNER) eq "slow" ? $late : $early}
}

# Arrival on a net: at its driver's output, or zero at the clock port.
proc ::net_time {net} {
  set driver [::driver_of $net]
  if {$driver eq ""} {
    return 0.0
  }
  ::pin_arrival $driver
}

# The clock nets above a pin, through buffers only, lowest first.
proc ::nets_above {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend chain $net
    set driver [::driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc ::move_pin {iterm net} {
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
}

# A buffer between a clock pin and its net, placed at the pin.
proc ::stage_ahead {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {(($x - [$master getWidth]) / 54) * 54}] [expr {($y / 270) * 270}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A cell lies within reach of a net when it is inside the box of the net's pins, widened by
# CLOCK_BALANCE_REACH_UM.
proc ::within_reach {inst net} {
  set reach [ord::microns_to_dbu $::env(CLOCK_BALANCE_REACH_UM)]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  lassign [$inst getLocation] x y
  expr {$x >= [tcl::mathfunc::min {*}$xs] - $reach && $x <= [tcl::mathfunc::max {*}$xs] + $reach &&
    $y >= [tcl::mathfunc::min {*}$ys] - $reach && $y <= [tcl::mathfunc::max {*}$ys] + $reach}
}

proc ::is_register {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# GROUPS
# The head of a register is the first cell above its clock pin that is a gate hanging on a
# slice tap's tree, or the slice tap buffer itself for a register without a gate.
proc ::head_of {inst} {
  set iterm [$inst findITerm CLK]
  set head ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [::driver_of [$iterm getNet]]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match clock_tap_buffer_* [$cell getName]] || [string match clock_ungated_* [$cell getName]]} {
      return [expr {$head eq "" ? $cell : $head}]
    }
    if {[string match ICG* $master]} {
      set head $cell
      set iterm [$cell findITerm CLK]
    } elseif {[string match BUF* $master] || [string match clock_trunk_* [$cell getName]]} {
      set iterm [$cell findITerm A]
    } else {
      break
    }
  }
  return $head
}

proc ::head_pin {head} {
  if {[string match ICG* [[$head getMaster] getName]]} {
    return [$head findITerm CLK]
  }
  return [$head findITerm A]
}

proc ::groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![::is_register $inst]} continue
    set head [::head_of $inst]
    if {$head eq ""} {
      utl::error FLW 974 "clock balance: no head above [$inst getName]"
    }
    dict lappend groups $head $inst
  }
  return $groups
}

proc ::group_mean {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [::pin_arrival [$inst findITerm CLK]]}]
  }
  expr {$sum / [llength $registers]}
}

