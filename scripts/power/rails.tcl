# Shared steps of the drop sessions: scaled cell powers and the worst pin of a rail.

# Each cell's power from the activity, times the scale, replaces the analysis's own.
# Returns the unscaled sum in mW.
proc scale_cell_powers {scale skip} {
  set total 0.0
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance ref_name] in $skip} {
      continue
    }
    set watts [lindex [sta::instance_power $instance [sta::cmd_corner]] 3]
    set total [expr {$total + $watts}]
    set_pdnsim_inst_power -inst [get_full_name $instance] -power [expr {$scale * $watts}]
  }
  return [expr {1000.0 * $total}]
}

# Every supply layer needs a resistance, which the kit's LEF leaves out above M7
proc check_resistances {} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          continue
        }
        if {[$layer getResistance] <= 0.0} {
          error "supply layer [$layer getName] has no resistance"
        }
      }
    }
  }
}

# Solves one rail and returns its voltage file
proc solve_rail {net folder args} {
  set errors $folder/$net.errors.txt
  file delete $errors
  analyze_power_grid -net $net -voltage_file $folder/$net.voltage.csv -error_file $errors {*}$args
  if {[file exists $errors] && [file size $errors] > 0} {
    error "$net grid is not connected, see $errors"
  }
  return $folder/$net.voltage.csv
}

# Worst drop of a rail in volts, where it lies, and the worst drop at each
# instance whose name matches the pattern
proc read_drops {file net supply {pattern ""}} {
  set channel [open $file]
  gets $channel header
  if {![string match "Instance,Terminal,Layer,*,Voltage" $header]} {
    error "$file: unknown header '$header'"
  }
  set worst -1.0
  set pins {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "$file: unreadable line '$line'"
    }
    lassign $fields instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$pattern ne "" && [string match $pattern $instance]} {
      if {![dict exists $pins $instance] || $drop > [dict get $pins $instance]} {
        dict set pins $instance $drop
      }
    }
    if {$drop > $worst} {
      set worst $drop
      set where [list $instance $x $y]
    }
  }
  close $channel
  if {$worst < 0.0} {
    error "$file lists no pins"
  }
  return [list $worst $where $pins]
}
