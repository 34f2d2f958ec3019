# TOP REGISTERS ON THE TILES' MEAN ARRIVAL
# The tile pins hang on the trunk's pair nets, so the tiles' registers come one tile insertion
# delay after the pair stage. The top's registers are brought near the same mean time on the
# placement estimate: first a common chain of delay stages ahead of each tap for its median
# group, then rounds on each group (clock_groups.tcl). The balance times the corners that
# CLOCK_BALANCE_CORNER names, and with both it takes for each group the count of stages that
# leaves the worse corner's error least. The estimate reads the trunk and long trees early by
# 15 to 50 ps, so the clock ECO after routing finishes the balance on extracted wires
# (clock_eco.tcl).
source [file join [file dirname [info script]] clock_groups.tcl]
set block [ord::get_db_block]
set steps [::corner_steps group]
set slice_steps [::corner_steps slice]
set stage_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set slice_master [[ord::get_db] findMaster $::env(CLOCK_SLICE_BUFFER)]
set ::clock_serial 0

set targets [::balance_targets]
# Each round's actions go to a report beside the flow's own.
set balance_report [open [file join $::env(REPORTS_DIR) clock_balance.txt] w]
puts $balance_report "targets [join $targets /] ([join [::balance_corners] /])"
foreach corner [::balance_corners] target $targets {
  utl::info FLW 975 [format "Clock balance: the top's target %.1f ps at the %s corner" $target $corner]
}

# COMMON DELAY AHEAD OF EACH TAP
set added 0
dict for {tap_net times} [::tap_times] {
  set stages [::best_stages [::median_errors $times $targets] $slice_steps 0 64]
  set index [regsub {^clock_tap_} $tap_net ""]
  set tap [$block findInst clock_tap_buffer_$index]
  for {set stage 0} {$stage < $stages} {incr stage} {
    ::stage_ahead [$tap findITerm A] $slice_master clock_slice_delay_${index}_$stage
    incr added
  }
}
utl::info FLW 976 "Clock balance: $added common stages ahead of the taps"
detailed_placement
estimate_parasitics -placement

# EACH GROUP
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  lassign [::balance_round $targets $steps $stage_master clock_group_delay] changed
  puts $balance_report "round $round: $changed groups changed"
  foreach action $::balance_actions {
    puts $balance_report "  $action"
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 977 "Clock balance: round $round, $changed groups changed"
  if {$changed == 0} break
}
::drop_unloaded_stages
detailed_placement
estimate_parasitics -placement

set spread [::format_spread [::group_spread] $targets]
puts $balance_report "after: $spread"
close $balance_report
utl::info FLW 978 "Clock balance: $spread (estimate), $::clock_serial delay stages"
