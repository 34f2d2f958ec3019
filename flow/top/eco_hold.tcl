# Hold repair on the routed top by ECO, one endpoint at a time.
# SESSION_ARGS: select DATABASE MODE CORNER MARGIN_PS LIST [SPEF]
#               pad DATABASE MODE CORNER LIST SPEF [CANDIDATES...]
#               apply DATABASE OUTPUT DRC_REPORT LIST...
# "select" times one mode at one corner alone, as sign-off does, on extracted wires with the
# via resistances of the platform, and lists each endpoint whose hold slack is under the margin
# (a setup check at the slow corner lists setup misses instead, for the check after the ECO).
# "apply" puts a delay buffer ahead of each listed pin and routes the touched nets again.
source [file dirname [info script]]/../common/load.tcl
set words [session_args 3]
set step [lindex $words 0]

source [file join [file dirname [info script]] .. common extract.tcl]

# PAD
# One mode at one corner, timed as "select" times it, handed to pad_mode of eco_flat.tcl, which
# lists the hold misses as candidates or, in the slow corner's functional session, chooses for
# each the pin nearest its endpoint whose setup keeps its margin after the added delay.
# SESSION_ARGS: pad DATABASE MODE CORNER LIST SPEF [CANDIDATES...]
if {$step eq "pad"} {
  lassign $words step odb mode corner list spef
  set ::env(FLAT_MODE) $mode
  set ::env(FLAT_CORNER) [dict get {slow SS fast FF} $corner]
  set ::env(FLAT_PAD_MARGIN_PS) [dict get [list slow $::env(FLAT_PAD_SS_MARGIN_PS) fast $::env(ECO_HOLD_MARGIN_PS)] $corner]
  set ::env(FLAT_PAD_LIST) $list
  set ::env(FLAT_PAD_CANDIDATES) [lrange $words 6 end]
  set ::env(FLAT_PAD_CHOOSE) [expr {[llength [lrange $words 6 end]] > 0}]
  # The select step below loads and times; it hands over here.
  set words [list select $odb $mode $corner pad $list $spef]
  set step select
}

# SELECT
if {$step eq "select"} {
  lassign $words step odb mode corner margin list given_spef
  if {$margin eq "margin"} {
    set margin $::env(ECO_HOLD_MARGIN_PS)
  }
  set ::env(CORNERS) $corner
  load_tile_database $odb
  if {$given_spef ne ""} {
    # Another extraction of the same layout, such as the sign-off's, for comparison.
    read_spef $given_spef
  } else {
    ::extract_layout [file rootname $list].spef
  }

  set ::clock_tree_built 1
  set constraints [file dirname $::env(TOP_SDC_FILE)]
  switch $mode {
    func { set files [list $constraints/func.sdc $constraints/func_case.sdc] }
    shift { set files [list $constraints/shift.sdc] }
    default { error "unknown mode '$mode'" }
  }
  foreach file $files {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]

  if {$margin eq "pad"} {
    source [file join [file dirname [info script]] eco_flat.tcl]
    set ::env(FLAT_PAD_LABEL) "ECO pad"
    pad_mode
    set summary [open [file join [file dirname $list] select.txt] a]
    puts $summary $::pad_summary
    close $summary
    exit 0
  }

  if {$corner eq "fast"} {
    set kind min
  } else {
    set kind max
  }
  set paths [find_timing_paths -path_delay $kind -slack_max [expr {$margin}] \
    -group_path_count 100000 -endpoint_path_count 1]
  set out [open $list w]
  foreach path $paths {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts $out [format "port %s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      continue
    }
    puts $out [format "pin %s %s %.2f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [get_property $path slack]]
  }
  close $out
  set line [format "ECO select %s %s %s %s: %d endpoints under %.1f ps, worst %.2f ps" [file tail $odb] $mode \
    $corner $kind [llength $paths] $margin [sta::worst_slack -$kind]]
  set summary [open [file join [file dirname $list] select.txt] a]
  puts $summary $line
  close $summary
  puts $line
  exit 0
}

# APPLY
if {$step ne "apply"} {
  error "unknown step '$step'"
}
lassign $words step odb output drc_report
set pins {}
set ports {}
foreach list [lrange $words 4 end] {
  set stream [open $list]
  foreach line [split [read $stream] "\n"] {
    switch [lindex $line 0] {
      pin { lappend pins [lrange $line 1 4] }
      port { lappend ports [lrange $line 1 2] }
    }
  }
  close $stream
}
if {[llength $pins] + [llength $ports] == 0} {
  file copy -force $odb $output
  close [open $drc_report w]
  utl::info FLW 986 "ECO: no endpoint under the margin, $odb copied"
  exit 0
}

load_tile_database $odb $::env(TOP_SDC_FILE)
set block [ord::get_db_block]

# An output port is padded at the input of its port buffer, which stays at the pin.
foreach record $ports {
  lassign $record name slack
  set bterm [$block findBTerm $name]
  set driver ""
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 985 "ECO: hold miss at output port $name, which has no port buffer to pad ahead of"
  }
  lappend pins [list [$driver getName] A $slack]
}

# One record a pin, with the worst slack of the lists. A record may name its number of
# buffers (chosen on flat timing, flow/top/eco_flat.tcl); the most named for a pin stands.
set worst [dict create]
set named [dict create]
foreach record $pins {
  lassign $record inst_name term slack buffers
  set key [list $inst_name $term]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  if {$buffers ne "" && (![dict exists $named $key] || $buffers > [dict get $named $key])} {
    dict set named $key $buffers
  }
}
set pins [lmap key [dict keys $worst] {
  list {*}$key [dict get $worst $key] [expr {[dict exists $named $key] ? [dict get $named $key] : ""}]
}]


set cell $::env(ECO_HOLD_BUFFER)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed $inst
  }
}
global_route -start_incremental

set added {}
set touched {}
set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_hold_*]]
# A pin short by more than one buffer's delay gets as many buffers in a row, up to
# ECO_HOLD_MAX_CHAIN a round; the next round times it again.
set margin $::env(ECO_HOLD_MARGIN_PS)
set step $::env(ECO_HOLD_BUFFER_PS)
foreach record $pins {
  lassign $record inst_name term slack buffers
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
    utl::error FLW 981 "ECO: no instance pin $inst_name/$term"
  }
  set iterm [$inst findITerm $term]
  # A port buffer is kept from repair; the mark is lifted while its input is padded.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$buffers ne ""} {
    set count $buffers
  } else {
    set count [expr {min($::env(ECO_HOLD_MAX_CHAIN), max(1, int(ceil(($margin - $slack) / $step))))}]
  }
  lassign [$iterm getAvgXY] found x y
  for {set stage 0} {$stage < $count} {incr stage} {
    lappend touched [[$iterm getNet] getName]
    set pin [sta::db_to_sta_pin $iterm]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    lappend added [get_full_name $buffer]
    incr index
  }
  $inst setDoNotTouch $kept
}
utl::info FLW 982 "ECO: [llength $added] hold buffers on [llength $pins] endpoints"

foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
utl::info FLW 983 "ECO: [check_placement -verbose]"

# Wires of every net whose pins changed are routed again.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
close [open $drc_report w]
detailed_route -or_seed $::env(OR_SEED) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $drc_report -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $output
utl::info FLW 984 "ECO: wrote $output"
