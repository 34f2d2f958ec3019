# CLOCK CELLS OF THE TOP BY MASTER
# A hook of the power sessions (POWER_EXTRA): in the top's session it walks the clock network
# from every clock port through buffers, inverters and clock gates, and writes the count and
# the power of its cells by master to clock_cells.txt in the case's folder. The tile session
# passes it by.
if {![info exists ::env(POWER_TOP_DB)]} {
  return
}
set block [ord::get_db_block]
# Generated clocks start on a gate's output, which the walk reaches from the port.
set ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$block findBTerm [get_full_name $source]] ne "NULL"} {
      lappend ports [get_full_name $source]
    }
  }
}
if {[llength $ports] == 0} {
  error "clock cells: no clock port"
}
set queue {}
foreach port [lsort -unique $ports] {
  set bterm [$block findBTerm $port]
  if {[$bterm getNet] eq "NULL"} {
    error "clock cells: clock port $port has no net"
  }
  lappend queue [$bterm getNet]
}
set seen [dict create]
set cells [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      set out GCLK
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set out Y
    } else {
      continue
    }
    dict set cells [$inst getName] $master
    set next [[$inst findITerm $out] getNet]
    if {$next ne "NULL"} {
      lappend queue $next
    }
  }
}
set by_master [dict create]
set total 0.0
dict for {name master} $cells {
  set mw [instance_mw [get_cells $name]]
  set total [expr {$total + $mw}]
  dict update by_master $master entry {
    if {![info exists entry]} {
      set entry {0 0.0}
    }
    lassign $entry count sum
    set entry [list [incr count] [expr {$sum + $mw}]]
  }
}
set lines {}
foreach {master entry} [lsort -stride 2 -index {1 1} -real -decreasing $by_master] {
  lassign $entry count sum
  lappend lines [format "%-24s %5d %8.3f mW" $master $count $sum]
}
lappend lines [format "%-24s %5d %8.3f mW" all [dict size $cells] $total]
write_lines $::env(POWER_OUT)/clock_cells.txt $lines
puts [join $lines \n]
