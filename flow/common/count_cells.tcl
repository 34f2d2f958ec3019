# Counts cells by threshold flavour and flops by clock gating, for the Vt and gating targets.
source [file dirname [info script]]/load.tcl
lassign [session_args 3] kind input report

if {$kind eq "netlist"} {
  foreach corner_lib $::env(LIB_FILES) {
    read_liberty $corner_lib
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $input
  link_design $::env(DESIGN_NAME)
} else {
  load_tile_database $input
}

proc physical_only {master} {
  expr {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]}
}

# THRESHOLD FLAVOURS
set block [ord::get_db_block]
set cells 0
set area 0.0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[physical_only $name]} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    incr flavour($tag)
  }
}

# CLOCK GATING
# A flop counts as gated when its clock, traced back through buffers and inverters, comes from an ICG.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return open }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return port }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} { return gate }
    if {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name] || [string match HB* $name]} {
      set iterm [[$driver getInst] findITerm A]
      continue
    }
    return logic
  }
  return deep
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $name]} continue
  incr flops
  if {[clock_source [$inst findITerm CLK]] eq "gate"} {
    incr gated
  }
}

# HOLD BUFFERS
# Buffers that hold repair or the hold ECO inserted, by their instance names, and those among them
# that drive an input pin of a hardened block (a tile column input at the top).
proc driven_by_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set iterm [$inst findITerm A]
  }
  return 0
}

set hold_buffers 0
set hold_from_ports 0
set hold_at_blocks [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} [$inst getName]]} continue
  incr hold_buffers
  if {[driven_by_port [$inst findITerm A]]} {
    incr hold_from_ports
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isBlock]} {
      dict incr hold_at_blocks [$master getName]
      break
    }
  }
}

set out [open $report w]
puts $out "cells $cells"
puts $out [format "cell_area_um2 %.1f" $area]
puts $out [format "rvt_cells %d" $flavour(R)]
puts $out [format "lvt_cells %d" $flavour(L)]
puts $out [format "slvt_cells %d" $flavour(SL)]
puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $flavour(SL) / max($cells, 1)}]]
puts $out "flops $flops"
puts $out "gated_flops $gated"
puts $out [format "gated_share_pct %.1f" [expr {100.0 * $gated / max($flops, 1)}]]
puts $out "hold_buffers $hold_buffers"
puts $out "hold_buffers_on_input_ports $hold_from_ports"
foreach master [lsort [dict keys $hold_at_blocks]] {
  puts $out "hold_buffers_at_${master}_inputs [dict get $hold_at_blocks $master]"
}
close $out
