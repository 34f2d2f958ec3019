# UTILIZATION AND KEEP-OUTS
# Tiles and banks count as placed area; the spine is far from full.
check_utilization 0.40 0.75
check_keepouts

# PINS
check_pins north M5 {col_*}
check_pins south M5 {ro_* axil_* clk rst_core_n rst_ctrl_n frame_start ctrl_phase scan_en test_mode scan_in* scan_out*}

# Column groups in column order, column 0 at the west end.
set columns [llength [ports col_strobe*]]
set groups {}
for {set column 0} {$column < $columns} {incr column} {
  set group [list "col_strobe\[$column\]" "col_grant\[$column\]"]
  foreach bus {col_coarse col_fine col_row} {
    set width [expr {[llength [ports $bus*]] / $columns}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend group "$bus\[[expr {$column * $width + $bit}]\]"
    }
  }
  lappend groups $group
}
check_order north $groups

# MACROS
# Tiles upright; banks 0 and 2 of each tile mirrored so that their pins face
# east, banks 1 and 3 upright with their pins facing west. Instance names keep
# their escaped brackets, so each bracket matches two characters.
check_macros {*u_tile} {R0}
check_macros {*g_bank??0??*} {MY}
check_macros {*g_bank??1??*} {R0}
check_macros {*g_bank??2??*} {MY}
check_macros {*g_bank??3??*} {R0}

# Each bank lies under its own tile, within the tile's width.
proc tile_index {name} {
  if {[regexp {g_tile\\?\[([0-9]+)\\?\]} $name -> index]} {
    return $index
  }
  return ""
}

proc check_banks_under_tiles {} {
  set tiles {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "lidar_tile"} {
      dict set tiles [tile_index [$inst getName]] $inst
    }
  }
  set misplaced {}
  set count 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    incr count
    set index [tile_index [$inst getName]]
    if {![dict exists $tiles $index]} {
      lappend misplaced [$inst getName]
      continue
    }
    set tile [dict get $tiles $index]
    set bank [$inst getBBox]
    set outline [$tile getBBox]
    if {[$bank xMin] < [$outline xMin] || [$bank xMax] > [$outline xMax] || [$bank yMax] > [$outline yMin]} {
      lappend misplaced [$inst getName]
    }
  }
  result [expr {$count == 32 && [llength $misplaced] == 0}] \
    "banks under their tiles: $count banks, [llength $misplaced] misplaced [lrange $misplaced 0 2]"
}
check_banks_under_tiles

# Channels between neighbouring tiles are at most 10 um.
proc check_channels {most} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "lidar_tile"} {
      lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set widest 0
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
    set widest [expr {max($widest, $gap)}]
  }
  result [expr {[llength $boxes] == 8 && [microns $widest] <= $most}] \
    [format "tile channels at most %.3f um, against %.1f" [microns $widest] $most]
}
check_channels 10.0

# ROUTING LAYERS
check_layers signoff/lidar_top.limits.toml

# SCAN
# The top's own chains run through its flops; each tile chain leaves on the
# scan_out port of the index of its scan_in port.
# From a net, the tile pin that it reaches through buffers, or nothing.
proc tile_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach load [net_loads $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "lidar_tile"} {
          return $load
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

# From a net, the next scan input or scan_out port. Repair puts inverter pairs
# into long chain links, clock inverters among them, so those count as buffers.
proc next_link {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]] && [$port getIoType] eq "OUTPUT"} {
          return [list port $port]
        }
      }
      foreach load [net_loads $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$load getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return {open {}}
}

proc trace_own_chain {start} {
  set net [[[block] findBTerm $start] getNet]
  if {$net eq "NULL"} {
    return {0 none {}}
  }
  set seen {}
  while {[llength $seen] < 200000} {
    lassign [next_link $net] kind object
    if {$kind eq "port"} {
      return [list [llength $seen] [$object getName] $seen]
    }
    if {$kind eq "open" || [$object getName] in [lrange $seen end-2 end]} {
      return [list [llength $seen] $kind $seen]
    }
    lappend seen [$object getName]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list [llength $seen] open $seen]
    }
  }
  return [list [llength $seen] loop $seen]
}

proc check_top_scan {} {
  set own {}
  foreach input [ports scan_in*] {
    regexp {\[([0-9]+)\]} $input -> index
    set net [[[block] findBTerm $input] getNet]
    set tile_pin ""
    if {$net ne "NULL"} {
      set tile_pin [tile_load $net]
    }
    if {$tile_pin eq ""} {
      lappend own $input
      continue
    }
    set out_name [string map {scan_in scan_out} [[$tile_pin getMTerm] getName]]
    set out_net [[[$tile_pin getInst] findITerm $out_name] getNet]
    set reached 0
    if {$out_net ne "NULL"} {
      lassign [next_link $out_net] kind object
      set reached [expr {$kind eq "port" && [$object getName] eq "scan_out\[$index\]"}]
    }
    result $reached "tile chain $input leaves on scan_out\[$index\]"
  }
  set lengths {}
  set covered {}
  foreach input $own {
    regexp {\[([0-9]+)\]} $input -> index
    lassign [trace_own_chain $input] length end seen
    result [string equal $end "scan_out\[$index\]"] "chain $input: $length flops, ends at $end"
    lappend lengths $length
    lappend covered {*}$seen
  }
  set flops 0
  foreach inst [[block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { incr flops }
  }
  result [expr {[llength [lsort -unique $covered]] == $flops && [llength $covered] == $flops}] \
    "flops in own chains: [llength $covered] of $flops"
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {$spread <= 1}] "own chain lengths $lengths, spread $spread"
  }
}
check_top_scan
