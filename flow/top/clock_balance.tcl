# TOP REGISTERS ON THE TILES' MEAN ARRIVAL
# The tile pins hang on the trunk's pair nets, so the tiles' registers come one tile insertion
# delay after the pair stage. The top's registers are brought to the same mean time: first a
# common chain of delay stages ahead of each slice tap, then each clock gate alone, moved up
# its chain of clock nets when late or given stages ahead of its clock pin when early. The
# registers without a gate count as one group a tap, on the buffer that the trunk script gave them. Arrivals are
# early ones at the fast corner, as in the tile's insertion report.
set block [ord::get_db_block]
set step $::env(CLOCK_BALANCE_STEP_PS)
set stage_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]

source [file join [file dirname [info script]] clock_groups.tcl]

# ESTIMATE AGAINST THE ROUTED LAYOUT
# The placement estimate reads the trunk and long trees early. A first pass through routing
# measures, for the tiles' pins and for each group, how much later the extracted layout has
# them (clock_bias.tcl); the second pass balances with those offsets added.
set ::clock_bias [dict create]
if {$::env(CLOCK_BALANCE_BIAS) ne "" && [file readable $::env(CLOCK_BALANCE_BIAS)]} {
  set stream [open $::env(CLOCK_BALANCE_BIAS)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^bias (\S+) (\S+)$} $line -> name value]} {
      dict set ::clock_bias $name $value
    }
  }
  close $stream
  utl::info FLW 980 "Clock balance: [dict size $::clock_bias] offsets read from $::env(CLOCK_BALANCE_BIAS)"
}
proc ::bias {name} {
  if {[dict exists $::clock_bias $name]} {
    return [dict get $::clock_bias $name]
  }
  return 0.0
}

# TARGET
set tile_insertion [::tile_insertion]
set tiles [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lidar_tile"} continue
  set inst
}]
set ::clock_target 0.0
foreach tile $tiles {
  set ::clock_target [expr {$::clock_target + [::pin_arrival [$tile findITerm clk]] + $tile_insertion}]
}
set ::clock_target [expr {$::clock_target / [llength $tiles] + [::bias tiles] + $::env(CLOCK_BALANCE_OFFSET_PS)}]
utl::info FLW 975 [format "Clock balance: tiles' registers at %.1f ps (%s corner), the top's target" \
  $::clock_target $::env(CLOCK_BALANCE_CORNER)]

# COMMON DELAY AHEAD OF EACH SLICE TAP
# Stages for the median group of the slice, so that the groups need few of their own.
set groups [::groups]
set slice_times [dict create]
dict for {head registers} $groups {
  set chain [::nets_above [::head_pin $head]]
  foreach net $chain {
    if {[string match clock_tap_* [$net getName]]} {
      dict lappend slice_times [$net getName] [expr {[::group_mean $registers] + [::bias [$head getName]]}]
      break
    }
  }
}
set added 0
dict for {tap_net times} $slice_times {
  set times [lsort -real $times]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set stages [expr {int(round(($::clock_target - $median) / $step))}]
  set index [regsub {^clock_tap_} $tap_net ""]
  set tap [$block findInst clock_tap_buffer_$index]
  for {set stage 0} {$stage < $stages} {incr stage} {
    ::stage_ahead [$tap findITerm A] $stage_master clock_slice_delay_${index}_$stage
    incr added
  }
}
utl::info FLW 976 "Clock balance: $added common stages ahead of the slice taps"
detailed_placement
estimate_parasitics -placement

# EACH GROUP ON THE TARGET
set serial 0
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set groups [::groups]
  set changed 0
  dict for {head registers} $groups {
    set pin [::head_pin $head]
    set bias [::bias [$head getName]]
    set late [expr {[::group_mean $registers] + $bias - $::clock_target}]
    if {abs($late) <= $step / 2.0} continue
    set own [expr {[::group_mean $registers] - [::pin_arrival $pin]}]
    set wanted [expr {$::clock_target - $own - $bias}]
    if {$late > 0} {
      # Up the chain to the lowest net that is early enough. A trunk net takes a gate only
      # within reach of its wire, so that the trunk's stages keep their loads, and the port's
      # own net takes none.
      foreach net [lrange [::nets_above $pin] 1 end] {
        if {[llength [$net getBTerms]] > 0} break
        if {[string match clock_trunk_* [$net getName]] && ![::within_reach $head $net]} break
        ::move_pin $pin $net
        if {[::net_time $net] <= $wanted + $step / 2.0} break
      }
    } else {
      set stages [expr {int(round(-$late / $step))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        ::stage_ahead $pin $stage_master clock_group_delay_$serial
        incr serial
      }
    }
    incr changed
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 977 "Clock balance: round $round, $changed groups changed"
  if {$changed == 0} break
}

# Stages left without loads by a move go.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match clock_*_delay_* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
    set again 1
  }
}
utl::info FLW 979 "Clock balance: $removed stages without loads removed"

# REPORT
# The estimate of each group and of the tiles, for the measurement against the routed layout.
set means {}
set stream [open $::env(CLOCK_BALANCE_ESTIMATE) w]
puts $stream [format "estimate tiles %.2f" [expr {$::clock_target - [::bias tiles] - $::env(CLOCK_BALANCE_OFFSET_PS)}]]
dict for {head registers} [::groups] {
  set mean [::group_mean $registers]
  puts $stream [format "estimate %s %.2f" [$head getName] $mean]
  lappend means [expr {$mean + [::bias [$head getName]]}]
}
close $stream
utl::info FLW 978 [format "Clock balance: %d groups from %.1f to %.1f ps against %.1f ps (%s corner, with\
  offsets), %d delay stages" [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
  $::clock_target $::env(CLOCK_BALANCE_CORNER) [expr {$serial + $added}]]
