# TOP REGISTERS ON THE TILES' MEAN ARRIVAL
# The tile pins hang on the trunk's pair nets, so the tiles' registers come one tile insertion
# delay after the pair stage. The top's registers are brought near the same mean time on the
# placement estimate: first a common chain of delay stages ahead of each tap for its median
# group, then rounds on each group (clock_groups.tcl). The estimate reads the trunk and long
# trees early by 15 to 50 ps, so the clock ECO after routing finishes the balance on extracted
# wires (clock_eco.tcl).
source [file join [file dirname [info script]] clock_groups.tcl]
set block [ord::get_db_block]
set step $::env(CLOCK_BALANCE_STEP_PS)
set stage_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set ::clock_serial 0

set target [expr {[::tiles_target] + $::env(CLOCK_BALANCE_OFFSET_PS)}]
utl::info FLW 975 [format "Clock balance: tiles' registers at %.1f ps (%s corner), the top's target" \
  $target $::env(CLOCK_BALANCE_CORNER)]

# COMMON DELAY AHEAD OF EACH TAP
set added 0
dict for {tap_net times} [::tap_times] {
  set times [lsort -real $times]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set stages [expr {int(round(($target - $median) / $step))}]
  set index [regsub {^clock_tap_} $tap_net ""]
  set tap [$block findInst clock_tap_buffer_$index]
  for {set stage 0} {$stage < $stages} {incr stage} {
    ::stage_ahead [$tap findITerm A] $stage_master clock_slice_delay_${index}_$stage
    incr added
  }
}
utl::info FLW 976 "Clock balance: $added common stages ahead of the taps"
detailed_placement
estimate_parasitics -placement

# EACH GROUP
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  lassign [::balance_round $target $step $stage_master clock_group_delay] changed
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 977 "Clock balance: round $round, $changed groups changed"
  if {$changed == 0} break
}
::drop_unloaded_stages
detailed_placement
estimate_parasitics -placement

lassign [::group_spread] count least most
utl::info FLW 978 [format "Clock balance: %d groups from %.1f to %.1f ps against %.1f ps (%s corner, estimate),\
  %d delay stages" $count $least $most $target $::env(CLOCK_BALANCE_CORNER) $::clock_serial]
