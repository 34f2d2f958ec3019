# Clock balance on the routed top, one round a session: the groups of the top's registers are
# timed on extracted wires at the balance's corners and brought onto the tiles' mean arrival as
# after the tree (clock_groups.tcl); only the new stages are placed, and the nets whose pins
# changed are routed again.
# SESSION_ARGS: INPUT OUTPUT ROUND REPORT [SPEF]
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common extract.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]
lassign [session_args 4] input output round report spef
set ::env(CLOCK_BALANCE_CORNER) $::env(CLOCK_ECO_CORNER)
set ::balance_min_gain $::env(CLOCK_ECO_MIN_GAIN_PS)
# A group's stage counts as measured on the routed layout, not as estimated after the tree.
set ::env(CLOCK_BALANCE_STEP_PS) $::env(CLOCK_ECO_STEP_PS)
set ::env(CLOCK_BALANCE_FAST_STEP_PS) $::env(CLOCK_ECO_FAST_STEP_PS)

set ::env(CORNERS) [::balance_corners]
set ::clock_tree_built 1
load_tile_database $input
if {$spef ne ""} {
  # The open extractor's parasitics of the same layout, which sign-off reads; the kit has one
  # set of wire values, read for each corner.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  ::extract_layout [file rootname $report]_$round.spef
}
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set steps [::corner_steps group]
set slice_steps [::corner_steps slice]
set stage_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set ::clock_serial 0
# The target is the tiles' mean. On the routed layout a slice first drops stages of its common
# chain when its median group is late, and groups then only gain or lose stages of their own:
# a move up the tree would change the arrivals of the groups that stay on it.
set targets [::balance_targets]
set line "round $round before: [::format_spread [::group_spread] $targets]"
puts $line
set stream [open $report a]
puts $stream $line

set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# The clock network is kept from repair by dont-touch marks, which also bar these edits; they
# are lifted for the round and set again after it.
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_insts [$inst getName]
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets [$net getName]
  }
}

set ::balance_actions {}
set changed 0
set added {}
set touched {}
dict for {tap times} [::tap_times] {
  set errors [::median_errors $times $targets]
  set buffer [[ord::get_db_block] findInst [regsub {^clock_tap_} $tap clock_tap_buffer_]]
  set chain [::tap_stages $buffer]
  set stages [expr {-[::best_stages $errors $slice_steps -[llength $chain] 0]}]
  set dropped 0
  foreach stage $chain {
    if {$dropped >= $stages} break
    lappend touched [::bypass_stage $stage]
    incr dropped
  }
  if {$dropped > 0} {
    lappend ::balance_actions [format "%s median %s drop %d common" $tap [::format_errors $errors] $dropped]
    incr changed
  }
}
if {$changed == 0} {
  lassign [::balance_round $targets $steps $stage_master clock_eco${round}_delay 0] changed added touched
}
set touched [concat $touched [::drop_unloaded_stages]]
foreach name $kept_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach inst $added {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
puts $stream "round $round: $changed groups changed, [llength $added] stages added"
foreach action $::balance_actions {
  puts $stream "  $action"
}
# A round that changes nothing ends the balance; the rounds after it are not run.
if {$changed == 0} {
  puts $stream "settled in round $round"
}
close $stream
utl::info FLW 996 "Clock ECO, round $round: $changed groups changed, [llength $added] stages added"
if {$changed == 0} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $output
  exit 0
}

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    lappend fixed $inst
  }
}
foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
utl::info FLW 997 "Clock ECO: [check_placement -verbose]"

foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -or_seed $::env(OR_SEED) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc [file rootname $report]_drc_$round.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $output
