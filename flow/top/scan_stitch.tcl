# SCAN CHAINS OF THE TOP
# The pins are placed with the floorplan, so the flow skips its first global
# placement; the chains need one to be stitched by location.
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set sync_pattern $::env(SCAN_SYNC_PATTERN)
set stripe [ord::microns_to_dbu 2.7]

proc ::scan_port {name index} {
  set port [[ord::get_db_block] findBTerm "$name\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 921 "scan stitch: no $name\[$index\] port"
  }
  return $port
}

# Takes an output port off its old net, whose tie cell goes with it, and puts
# it on a new one.
proc ::move_output {port net} {
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} return
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $old
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

# TILE CHAINS
# A tile's chain leaves on the scan_out port of the index of its scan_in port.
set own {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [::scan_port scan_in $chain]
  set tile_pin ""
  set net [$input getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "lidar_tile"} {
        set tile_pin $iterm
      }
    }
  }
  if {$tile_pin eq ""} {
    lappend own $chain
    continue
  }
  set tile [$tile_pin getInst]
  set out_name [string map {scan_in scan_out} [[$tile_pin getMTerm] getName]]
  set tile_out [$tile findITerm $out_name]
  set out_net [$tile_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_tile_out_$chain"]
    $tile_out connect $out_net
  }
  ::move_output [::scan_port scan_out $chain] $out_net
}
puts "Scan stitch: [expr {$chains - [llength $own]}] tile chains joined to their ports"

# OWN CHAINS
# The top's flops are cut into slices along x, one a chain with equal counts,
# and each slice is walked in horizontal stripes that turn at its sides. SDFH
# has only QN, so every stage inverts. No chain ends on a synchronizer's first
# stage.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
set slices [llength $own]
if {$slices == 0 || $count < $slices} {
  utl::error FLW 922 "scan stitch: $count scan flops for $slices own chains"
}
set flops [lsort -integer -index 1 $flops]

set stitched 0
for {set slice 0} {$slice < $slices} {incr slice} {
  set chain [lindex $own $slice]
  set first [expr {$slice * $count / $slices}]
  set last [expr {($slice + 1) * $count / $slices - 1}]
  set members {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set band [expr {$y / $stripe}]
    lappend members [list $inst $band [expr {$band % 2 == 0 ? $x : -$x}]]
  }
  set members [lsort -integer -index 2 $members]
  set members [lmap item [lsort -integer -index 1 $members] {lindex $item 0}]
  set tail [lindex $members end]
  if {[string match $sync_pattern [$tail getName]]} {
    set members [lreplace $members end-1 end $tail [lindex $members end-1]]
  }

  set input [::scan_port scan_in $chain]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    $input connect $net
  }
  set position 0
  foreach inst $members {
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
  ::move_output [::scan_port scan_out $chain] $net
  puts "Scan chain $chain: [llength $members] flops"
}
puts "Scan stitch: $stitched flops in $slices own chains"
