# Clock groups of the top: each register's head is the first clock gate above it that hangs on
# a tap's tree, or the buffer of its tap's registers without a gate. Shared by the balance after
# the tree and by the clock ECO after routing.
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

# The corners that the balance times: CLOCK_BALANCE_CORNER is slow, fast or both.
proc ::balance_corners {} {
  if {$::env(CLOCK_BALANCE_CORNER) eq "both"} {
    return {slow fast}
  }
  return [list $::env(CLOCK_BALANCE_CORNER)]
}

# Arrivals are late ones at the slow corner or early ones at the fast corner, by default at the
# balance's first corner; with both corners loaded, the latest and earliest are those.
proc ::pin_arrival {iterm {corner ""}} {
  if {$corner eq ""} {
    set corner [lindex [::balance_corners] 0]
  }
  set name [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
  if {$corner eq "slow"} {
    return [get_property [get_pins $name] arrival_max_rise]
  }
  get_property [get_pins $name] arrival_min_rise
}

# The tile's own insertion to its registers, late at the slow corner or early at the fast one.
proc ::tile_insertion {{corner ""}} {
  if {$corner eq ""} {
    set corner [lindex [::balance_corners] 0]
  }
  lassign [::read_insertion $corner] early late
  expr {$corner eq "slow" ? $late : $early}
}

# Arrival on a net: at its driver's output, or zero at the clock port.
proc ::net_time {net {corner ""}} {
  set driver [::driver_of $net]
  if {$driver eq ""} {
    return 0.0
  }
  ::pin_arrival $driver $corner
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
  set base $name
  for {set copy 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr copy} {
    set name ${base}_$copy
  }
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
  set inner ""
  set tap ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [::driver_of [$iterm getNet]]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match clock_tap_buffer_* [$cell getName]] || [string match clock_ungated_* [$cell getName]]} {
      set tap $cell
      break
    }
    if {[string match ICG* $master]} {
      if {$inner eq ""} {
        set inner $cell
      }
      set head $cell
      set iterm [$cell findITerm CLK]
    } elseif {[string match BUF* $master] || [string match clock_trunk_* [$cell getName]]} {
      set iterm [$cell findITerm A]
    } else {
      break
    }
  }
  if {$head eq ""} {
    return $tap
  }
  # A register right behind a gate that also clocks other gates (the control clock's) is its
  # own head: moving that gate would move the others too.
  if {[::clocks_gates $inner]} {
    return $inst
  }
  return $head
}

# Whether a gate's output tree, through buffers, reaches another gate.
proc ::clocks_gates {gate} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        return 1
      }
      if {[string match BUF* $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc ::head_pin {head} {
  set master [[$head getMaster] getName]
  if {[string match ICG* $master] || [string match SDF* $master]} {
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

proc ::group_mean {registers {corner ""}} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [::pin_arrival [$inst findITerm CLK] $corner]}]
  }
  expr {$sum / [llength $registers]}
}


# The tiles' registers: their pins' mean arrival plus the tile's own insertion.
proc ::tiles_target {{corner ""}} {
  set insertion [::tile_insertion $corner]
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "lidar_tile"} continue
    set sum [expr {$sum + [::pin_arrival [$inst findITerm clk] $corner] + $insertion}]
    incr count
  }
  expr {$sum / $count}
}

# A delay stage right ahead of a pin, driving that pin alone, can be taken out again.
proc ::droppable {iterm} {
  set net [$iterm getNet]
  set driver [::driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  expr {[string match clock_*_delay_* [[$driver getInst] getName]] && [llength [$net getITerms]] == 2}
}

proc ::drop_stage {iterm} {
  if {![::droppable $iterm]} {
    return ""
  }
  set net [$iterm getNet]
  set inst [[::driver_of $net] getInst]
  set upper [[$inst findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $iterm connect $upper
  return $upper
}

# TARGETS AND STEPS BY CORNER
# The target at each of the balance's corners is the tiles' mean there plus that corner's
# offset (CLOCK_BALANCE_OFFSET_PS at the slow corner, CLOCK_BALANCE_FAST_OFFSET_PS at the
# fast one). A stage moves a group by its step at each corner: CLOCK_BALANCE_STEP_PS and
# CLOCK_BALANCE_FAST_STEP_PS for a group's stage, CLOCK_SLICE_STEP_PS and
# CLOCK_SLICE_FAST_STEP_PS for a stage of a tap's common chain.
proc ::balance_targets {} {
  set targets {}
  foreach corner [::balance_corners] {
    set offset [expr {$corner eq "slow" ? $::env(CLOCK_BALANCE_OFFSET_PS) : $::env(CLOCK_BALANCE_FAST_OFFSET_PS)}]
    lappend targets [expr {[::tiles_target $corner] + $offset}]
  }
  return $targets
}

proc ::corner_steps {kind} {
  set prefix [expr {$kind eq "slice" ? "CLOCK_SLICE" : "CLOCK_BALANCE"}]
  lmap corner [::balance_corners] {
    expr {$corner eq "slow" ? $::env(${prefix}_STEP_PS) : $::env(${prefix}_FAST_STEP_PS)}
  }
}

# The errors of a set of arrivals, one for each corner, against the targets.
proc ::corner_errors {times targets} {
  lmap time $times target $targets {expr {$time - $target}}
}

proc ::group_times {registers} {
  lmap corner [::balance_corners] {::group_mean $registers $corner}
}

# The worse corner's error after n more stages (fewer where n is negative).
proc ::stage_cost {errors steps n} {
  set cost 0.0
  foreach error $errors step $steps {
    set cost [expr {max($cost, abs($error + $n * $step))}]
  }
  return $cost
}

# The count of stages from low to high, the smallest change first, that leaves the worse
# corner's error least; with one corner that is the count nearest to cancelling the error.
# A change must lower the worse corner's error by at least ::balance_min_gain (ps), so that
# a group whose error a stage only moves to the other side stays where it is.
set ::balance_min_gain 0.01
proc ::best_stages {errors steps low high} {
  set best 0
  set base [::stage_cost $errors $steps 0]
  set best_cost $base
  for {set size 1} {$size <= max(-$low, $high)} {incr size} {
    foreach n [list [expr {-$size}] $size] {
      if {$n < $low || $n > $high} continue
      set cost [::stage_cost $errors $steps $n]
      if {$cost < $best_cost - 0.01 && $cost <= $base - $::balance_min_gain} {
        set best $n
        set best_cost $cost
      }
    }
  }
  return $best
}

proc ::format_errors {errors} {
  join [lmap error $errors {format %.1f $error}] /
}

# ONE ROUND OF THE BALANCE
# Each group gets the count of stages that leaves its worse corner's error least: an early one
# gets stages ahead of its head, a late one loses a stage that stands ahead of its head, or
# else, where moves are allowed, its head moves up its chain of clock nets to the lowest that
# is early enough at the first corner. A trunk net takes a head only within reach of its wire,
# so that the trunk's stages keep their loads, and the port's own net takes none. With one
# corner a group within half a step of its target stays. Returns the count of groups changed,
# the new cells and the names of the nets whose pins changed.
proc ::balance_round {targets steps master prefix {moves 1}} {
  set ::balance_actions {}
  set changed 0
  set added {}
  set touched {}
  set step [lindex $steps 0]
  dict for {head registers} [::groups] {
    set pin [::head_pin $head]
    set errors [::corner_errors [::group_times $registers] $targets]
    set droppable [::droppable $pin]
    set low [expr {$droppable ? -1 : ($moves ? -16 : 0)}]
    set stages [::best_stages $errors $steps $low 16]
    if {$stages == 0} continue
    set old [$pin getNet]
    if {$stages > 0} {
      lappend touched [$old getName]
      lappend ::balance_actions [format "%s %s add %d" [$head getName] [::format_errors $errors] $stages]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [::stage_ahead $pin $master ${prefix}_[incr ::clock_serial]]
        lappend added $buffer
      }
    } elseif {$droppable} {
      set upper [::drop_stage $pin]
      lappend ::balance_actions [format "%s %s drop" [$head getName] [::format_errors $errors]]
      lappend touched [$upper getName]
    } else {
      # The head pin's wanted arrival at the first corner: with one corner, the target less the
      # delay from the head to its registers; with both, the pin's arrival less the stages'
      # worth of delay chosen above.
      set here [::pin_arrival $pin]
      if {[llength $targets] == 1} {
        set wanted [expr {$here - [lindex $errors 0]}]
      } else {
        set wanted [expr {$here + $stages * $step}]
      }
      lappend ::balance_actions [format "%s %s up" [$head getName] [::format_errors $errors]]
      lappend touched [$old getName]
      foreach net [lrange [::nets_above $pin] 1 end] {
        if {[llength [$net getBTerms]] > 0} break
        if {[string match clock_trunk_* [$net getName]] && ![::within_reach $head $net]} break
        ::move_pin $pin $net
        lappend touched [$net getName]
        if {[::net_time $net] <= $wanted + $step / 2.0} break
      }
    }
    incr changed
  }
  list $changed $added $touched
}

# Stages left without loads by a move go; returns the names of the nets that lost a load.
proc ::drop_unloaded_stages {} {
  set touched {}
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clock_*_delay_* [$inst getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {[llength [$out getITerms]] > 1} continue
      lappend touched [[[$inst findITerm A] getNet] getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      set again 1
    }
  }
  return $touched
}

# The count of groups and, for each of the balance's corners, the earliest and latest group
# mean.
proc ::group_spread {} {
  set means {}
  dict for {head registers} [::groups] {
    lappend means [::group_times $registers]
  }
  set spread [list [llength $means]]
  foreach index [lsearch -all [::balance_corners] *] {
    set times [lmap row $means {lindex $row $index}]
    lappend spread [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
  }
  return $spread
}

proc ::format_spread {spread targets} {
  set parts {}
  foreach corner [::balance_corners] target $targets {least most} [lrange $spread 1 end] {
    lappend parts [format "%.1f to %.1f ps against %.1f ps (%s)" $least $most $target $corner]
  }
  format "%d groups from %s" [lindex $spread 0] [join $parts ", "]
}

# A delay stage taken out of a chain: whatever it drove moves up to the net that drives it.
# Returns the name of that net.
proc ::bypass_stage {inst} {
  set upper [[$inst findITerm A] getNet]
  set lower [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$lower getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upper
  }
  odb::dbNet_destroy $lower
  return [$upper getName]
}

# The common stages ahead of a tap buffer, nearest the tap first.
proc ::tap_stages {tap} {
  set stages {}
  set net [[$tap findITerm A] getNet]
  while {1} {
    set driver [::driver_of $net]
    if {$driver eq "" || ![string match clock_slice_delay_* [[$driver getInst] getName]]} break
    lappend stages [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $stages
}

# The mean arrivals of each group, one for each of the balance's corners, by the tap whose tree
# it hangs on.
proc ::tap_times {} {
  set times [dict create]
  dict for {head registers} [::groups] {
    foreach net [::nets_above [::head_pin $head]] {
      if {[string match clock_tap_* [$net getName]]} {
        dict lappend times [$net getName] [::group_times $registers]
        break
      }
    }
  }
  return $times
}

# The errors of a tap's median group (by the first corner) against the targets.
proc ::median_errors {times targets} {
  set times [lsort -real -index 0 $times]
  ::corner_errors [lindex $times [expr {[llength $times] / 2}]] $targets
}
