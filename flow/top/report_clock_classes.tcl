# Clock arrivals of the routed top by the tap that clocks each register, and the worst paths
# between those classes and the tiles, for one mode at one corner.
# SESSION_ARGS: DATABASE MODE CORNER SPEF REPORT
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]
lassign [session_args 5] odb mode corner spef report

set ::env(CORNERS) $corner
set ::env(CLOCK_BALANCE_CORNER) $corner
set ::clock_tree_built 1
load_tile_database $odb
read_spef $spef
set constraints [file dirname $::env(TOP_SDC_FILE)]
switch $mode {
  func { set files [list $constraints/func.sdc $constraints/func_case.sdc] }
  shift { set files [list $constraints/shift.sdc] }
  default { utl::error FLW 980 "clock classes: unknown mode '$mode'" }
}
foreach file $files {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [open $report w]

# CLASS OF A REGISTER
# The clock pin traced up through buffers and gates: control for a register behind the control
# clock's gate, else the tap whose tree it hangs on.
proc ::register_class {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [::driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return root
    }
    set cell [$driver getInst]
    set name [$cell getName]
    if {[string match *u_ctrl_clock_gate* $name]} {
      return control
    }
    if {[regexp {^clock_(tap_buffer_spine|slice_delay_spine)([01])} $name -> kind side]} {
      return [expr {$side ? "spine_east" : "spine_west"}]
    }
    if {[regexp {^clock_(tap_buffer|slice_delay|ungated)_[0-7]} $name]} {
      return slice
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set iterm [$cell findITerm A]
    } else {
      return root
    }
  }
  return root
}

set classes [dict create]
foreach inst [$block getInsts] {
  if {[::is_register $inst]} {
    dict lappend classes [::register_class $inst] $inst
  }
}

proc ::pin_name {iterm} {
  return [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
}

# ARRIVALS BY CLASS
# Early and late rising arrivals at the registers' clock pins.
dict for {class registers} $classes {
  set early 0.0
  set late 0.0
  foreach inst $registers {
    set pin [get_pins [::pin_name [$inst findITerm CLK]]]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
  }
  set count [llength $registers]
  puts $out [format "CLASSES %s %s class %s registers %d early_mean_ps %.1f late_mean_ps %.1f" \
    $mode $corner $class $count [expr {$early / $count}] [expr {$late / $count}]]
}

# TRUNK
# Arrival at each trunk and tap buffer's output, at each tile pin, and every clock pin on a
# trunk net that is not a trunk buffer, a tap or a tile.
foreach inst [lsort [lmap inst [$block getInsts] {
    expr {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_buffer_* [$inst getName]] ?
      [$inst getName] : [continue]}}]] {
  set pin [get_pins $inst/Y]
  puts $out [format "CLASSES %s %s trunk %s early_ps %.1f late_ps %.1f" $mode $corner $inst \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach tile [get_cells -hierarchical -filter "ref_name == lidar_tile" *] {
  set pin [get_pins [get_full_name $tile]/clk]
  puts $out [format "CLASSES %s %s tile_pin %s early_ps %.1f late_ps %.1f" $mode $corner \
    [get_full_name $tile] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set extra 0
foreach net [$block getNets] {
  if {![string match clock_trunk_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[string match clock_trunk_* $name] || [string match clock_tap_buffer_* $name] ||
        [[[$iterm getInst] getMaster] getName] eq "lidar_tile"} continue
    puts $out "CLASSES $mode $corner trunk_load [$net getName] $name"
    incr extra
  }
}
puts $out "CLASSES $mode $corner trunk_loads_other $extra"

# SPINE TAPS
# How far each spine tap's registers lie from it, and the delay stages ahead of each spine
# group's head. A tap whose gates all moved up its common chain in the balance is gone, and
# the chain's first stage stands for it.
foreach side {0 1} {
  set tap [$block findInst clock_tap_buffer_spine$side]
  if {$tap eq "NULL"} {
    set tap [$block findInst clock_slice_delay_spine${side}_0]
    puts $out "CLASSES $mode $corner spine_tap $side removed, its gates on its common chain"
  }
  lassign [$tap getLocation] tap_x tap_y
  set class [expr {$side ? "spine_east" : "spine_west"}]
  set xs {}
  set ys {}
  set farthest 0
  foreach inst [dict get $classes $class] {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    set farthest [expr {max($farthest, abs($x - $tap_x) + abs($y - $tap_y))}]
  }
  puts $out [format "CLASSES %s %s spine_tap %d at %.1f %.1f registers x %.1f to %.1f y %.1f to %.1f farthest_um %.1f" \
    $mode $corner $side [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y] \
    [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] \
    [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] \
    [ord::dbu_to_microns $farthest]]
}
dict for {head registers} [::groups] {
  set class [::register_class [lindex $registers 0]]
  if {![string match spine* $class]} continue
  set stages 0
  set net [[::head_pin $head] getNet]
  while 1 {
    set driver [::driver_of $net]
    if {$driver eq "" || ![string match clock_*delay* [[$driver getInst] getName]]} break
    incr stages
    set net [[[$driver getInst] findITerm A] getNet]
  }
  puts $out "CLASSES $mode $corner spine_group [$head getName] $class registers [llength $registers] stages $stages"
}

# PATHS BETWEEN CLASSES
# The worst path from each class to each other, the tiles counted as one class; setup at the
# slow corner and hold at the fast one.
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set ends [dict create tile [get_cells -hierarchical -filter "ref_name == lidar_tile" *]]
dict for {class registers} $classes {
  dict set ends $class [get_cells [lmap inst $registers {get_full_name [get_cells [$inst getName]]}]]
}
dict for {from starts} $ends {
  dict for {to stops} $ends {
    if {$from eq "tile" && $to eq "tile"} continue
    set paths [find_timing_paths -from $starts -to $stops -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $out "CLASSES $mode $corner path $from $to none"
      continue
    }
    set path [lindex $paths 0]
    puts $out [format "CLASSES %s %s path %s %s %s_slack_ps %.1f from %s to %s" $mode $corner $from $to \
      [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
puts [exec cat $report]
