# Stitches the scan flops into balanced chains by location, after the first global placement.
# The flops are cut into as many slices along x as there are scan_in ports, with equal counts,
# and each slice is walked in horizontal stripes that turn at its sides. A chain starts at its
# scan_in port and ends at its scan_out port, both of which the RTL declares. SDFH has only QN,
# so every stage inverts. No chain ends on the first stage of a synchronizer.
set block [ord::get_db_block]
set prefix $::env(SCAN_CHAIN_PATTERN)
set sync_pattern $::env(SCAN_SYNC_PATTERN)
set stripe [ord::microns_to_dbu 2.7]

set chains 0
while {[$block findBTerm "$prefix\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  utl::error FLW 911 "scan stitch: no $prefix ports"
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 912 "scan stitch: $count scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]

# SLICES AND STRIPES
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set slice {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set band [expr {$y / $stripe}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend slice [list $inst $band $key]
  }
  set slice [lsort -integer -index 2 $slice]
  set slice [lsort -integer -index 1 $slice]
  set members [lmap item $slice {lindex $item 0}]

  # A synchronizer's first stage may not close a chain.
  set tail [lindex $members end]
  if {[string match $sync_pattern [$tail getName]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end $tail [lindex $members end-1]]
  }
  lappend order $members
}

# CONNECTIONS
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "$prefix\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    $input connect $net
  }
  set position 0
  foreach inst [lindex $order $chain] {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    incr position
    incr stitched
  }

  # The port's old net is driven by a tie cell, which goes with it.
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$output_port eq "NULL"} {
    utl::error FLW 913 "scan stitch: no scan_out\[$chain\] port"
  }
  set old [$output_port getNet]
  $output_port disconnect
  $output_port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  puts "Scan chain $chain: [llength [lindex $order $chain]] flops"
}
puts "Scan stitch: $stitched flops in $chains chains"
