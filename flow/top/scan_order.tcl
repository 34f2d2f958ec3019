# SCAN CHAINS IN CLOCK ORDER
# The chains were stitched by place before the tree. Each own chain is now walked from its
# latest clocked flops to its earliest, in bins of SCAN_ORDER_BIN_PS and by the placed order
# within a bin, so that no shift path ends on a flop clocked much later than the one that
# launches it and shift needs no hold buffers for skew between clock groups. The chain keeps
# its flops and ports; no chain ends on a synchronizer's first stage.
set block [ord::get_db_block]
set bin $::env(SCAN_ORDER_BIN_PS)

# The scan input that a net feeds, directly or through the buffers that repair put on it.
proc ::scan_load {net} {
  set queue [list $net]
  for {set visited 0} {$visited < 64 && [llength $queue] > 0} {incr visited} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        return $iterm
      }
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Past port buffers to the net that feeds the first flop.
proc ::chain_head_net {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[::scan_load $net] ne ""} {
      return $net
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set reordered 0
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$port_net eq "NULL"} continue
  set head [::chain_head_net $port_net]
  if {$head eq ""} continue

  # The chain as stitched, and the sinks of its last flop's output that are not functional.
  set members {}
  set net $head
  while {[set scan_input [::scan_load $net]] ne ""} {
    set inst [$scan_input getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $members] > 100000} {
      utl::error FLW 993 "scan order: chain $chain does not end"
    }
  }
  # The scan output's own buffers, back to the first one whose input net also feeds others.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
    utl::error FLW 994 "scan order: chain $chain has no scan output"
  }
  set sink $out_port
  set net [$out_port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set sink [$driver findITerm A]
    set net [$sink getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
  }

  # New order: later bins first, stitched order within a bin.
  set keyed {}
  set position 0
  foreach inst $members {
    set time [::pin_arrival [$inst findITerm CLK]]
    lappend keyed [list $inst [expr {-int(floor($time / $bin))}] $position]
    incr position
  }
  set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
  set tail [lindex $ordered end]
  if {[string match $::env(SCAN_SYNC_PATTERN) [$tail getName]]} {
    set ordered [lreplace $ordered end-1 end $tail [lindex $ordered end-1]]
  }
  if {$ordered eq $members} {
    incr chains
    continue
  }

  set net $head
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $sink disconnect
  $sink connect $net
  incr reordered
  incr chains
}

# Buffers that fed only scan inputs before the new order are left without loads, and go.
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
    incr unloaded
  }
}
utl::info FLW 995 "Scan order: $reordered of $chains own chains put in clock order, $unloaded buffers without loads removed"
