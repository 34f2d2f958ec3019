# Hold padding of the routed top, one mode at one corner a session: on the top's own timing
# with the tiles' views (flow/top/eco_hold.tcl, step "pad"), and on flat timing with every
# tile's routed netlist and parasitics in place, as the flat timing check times it
# (scripts/flat_timing.tcl, step "pad"). Sourced once the design is loaded; pad_mode writes
# the records that flow/top/eco_hold.tcl "apply" reads.
#
# Environment:
#   FLAT_PAD_LIST        records written: "pin INSTANCE TERMINAL SLACK_PS BUFFERS", and
#                        "candidate" records from the fast corner for the slow one
#   FLAT_PAD_MARGIN_PS   hold slack that each endpoint must reach; if unset,
#                        FLAT_PAD_SS_MARGIN_PS or FLAT_PAD_FF_MARGIN_PS by the corner
#   FLAT_PAD_CHOOSE      1 in the one session that chooses the pins (functional mode, slow
#                        corner), 0 in the others, which list their misses as candidates
#   FLAT_PAD_CANDIDATES  (choosing session, optional) the other sessions' candidate records
#   FLAT_PAD_SETUP_PS    setup slack at the slow corner that a padded pin must keep
#   ECO_HOLD_BUFFER_PS, FLAT_PAD_SLOW_HOLD_PS   hold delay of one pad buffer, fast and slow
#   FLAT_PAD_SLOW_SETUP_PS                      setup cost of one pad buffer at the slow corner
#   ECO_HOLD_MAX_CHAIN   most buffers on one pin in one round
#
# A hold miss is padded on the top's side only, since the tile is released as it is: at the
# pin nearest its endpoint, among the inputs of the top's own cells on the worst hold path,
# whose slow-corner setup slack in the functional mode keeps FLAT_PAD_SETUP_PS after the added
# delay. Setup is timed in the slow corner's functional session only (the shift clock's
# period leaves shift setup more than 4 ns of slack, and the stage checks it after the ECO,
# runs top-13), so every other session
# writes its misses as candidates (every eligible pin of the path, nearest the endpoint
# first), and that session picks their pins together with its own misses: each pin is chosen
# against the functional setup, which padding at a register's D pin for a shift-mode miss
# would otherwise break. A miss with no eligible pin is listed as "unpadded" and stays for the
# flat timing check to fail on.

proc pad_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

# Inputs of the top's own cells on one path, nearest the endpoint first, as
# {instance terminal} pairs of the layout database. The startpoint is left out.
proc pad_pins_of_path {path} {
  set pins {}
  set points [get_property $path points]
  for {set index [expr {[llength $points] - 1}]} {$index > 0} {incr index -1} {
    set pin [get_property [lindex $points $index] pin]
    if {[string match {g_tile_*_u_tile/*} [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return $pins
}

# "FLAT pad" in the flat sessions, "ECO pad" on the top's own timing.
proc pad_label {} {
  if {[info exists ::env(FLAT_PAD_LABEL)]} {
    return $::env(FLAT_PAD_LABEL)
  }
  return "FLAT pad"
}

proc pad_buffers {shortfall step} {
  return [expr {min([pad_env ECO_HOLD_MAX_CHAIN], max(1, int(ceil($shortfall / double($step)))))}]
}

proc pad_mode {} {
  set mode [pad_env FLAT_MODE]
  set corner [pad_env FLAT_CORNER]
  if {[info exists ::env(FLAT_PAD_MARGIN_PS)] && $::env(FLAT_PAD_MARGIN_PS) ne ""} {
    set margin $::env(FLAT_PAD_MARGIN_PS)
  } else {
    set margin [pad_env FLAT_PAD_${corner}_MARGIN_PS]
  }
  switch $corner {
    FF { set step [pad_env ECO_HOLD_BUFFER_PS] }
    SS { set step [pad_env FLAT_PAD_SLOW_HOLD_PS] }
    default { error "padding is chosen at SS and FF only, not at $corner" }
  }
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1]
  set records {}
  foreach path $paths {
    set slack [get_property $path slack]
    lappend records [list $mode [get_full_name [get_property $path endpoint]] [format %.2f $slack] \
      [pad_buffers [expr {$margin - $slack}] $step] [pad_pins_of_path $path]]
  }
  set own [llength $records]
  set out [open [pad_env FLAT_PAD_LIST] w]

  if {[pad_env FLAT_PAD_CHOOSE] ne "1"} {
    foreach record $records {
      puts $out [list candidate {*}$record]
    }
    close $out
    set ::pad_summary [format "%s %s %s: %d endpoints under %.1f ps, worst %.2f ps, listed as candidates" \
      [pad_label] $mode $corner $own $margin [sta::worst_slack -min]]
    puts $::pad_summary
    return PASS
  }
  if {$corner ne "SS"} {
    error "pins are chosen in a slow-corner session, where setup is timed, not at $corner"
  }

  # This session's misses, then the other sessions' candidates.
  set candidates ""
  if {[info exists ::env(FLAT_PAD_CANDIDATES)]} {
    set candidates $::env(FLAT_PAD_CANDIDATES)
  }
  foreach file $candidates {
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[lindex $line 0] eq "candidate"} {
        lappend records [lrange $line 1 end]
      }
    }
    close $stream
  }

  set block [ord::get_db_block]
  set keep [pad_env FLAT_PAD_SETUP_PS]
  set cost [pad_env FLAT_PAD_SLOW_SETUP_PS]
  set padded 0
  set unpadded 0
  foreach record $records {
    lassign $record from endpoint slack buffers pins
    set chosen ""
    foreach pair $pins {
      lassign $pair inst_name term
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
        error "no pin $inst_name/$term in the flat design"
      }
      set setup [get_property [sta::db_to_sta_pin [$inst findITerm $term]] slack_max]
      if {$setup - $buffers * $cost >= $keep} {
        set chosen $pair
        break
      }
    }
    if {$chosen eq ""} {
      puts $out [list unpadded $from $endpoint $slack]
      incr unpadded
      continue
    }
    puts $out [format "pin %s %s %.2f %d" {*}$chosen $slack $buffers]
    incr padded
  }
  close $out
  set ::pad_summary [format "%s %s %s: %d endpoints under %.1f ps here, %d candidates of other sessions; %d padded, %d without an eligible pin" \
    [pad_label] $mode $corner $own $margin [expr {[llength $records] - $own}] $padded $unpadded]
  puts $::pad_summary
  return PASS
}
