# Hand-off files of a routed block, one kind a session: the parasitics at one corner, the
# Liberty model of one mode at one corner, the constraints of one mode as the routed layout
# reads them, or the netlists.
# SESSION_ARGS: DATABASE FOLDER spef CORNER, DATABASE FOLDER lib CORNER MODE,
# DATABASE FOLDER sdc MODE, or DATABASE FOLDER netlist
source [file dirname [info script]]/load.tcl
lassign [session_args 3] odb folder kind which mode
set name $::env(DESIGN_NAME)
file mkdir $folder

# A mode is its own file in the level's constraints folder, followed by its case analysis
# where that stands apart (the top's func_case.sdc), as the sign-off configuration reads them.
proc mode_constraints {mode} {
  set here [file dirname $::env(TILE_SDC_FILE)]
  if {![file exists $here/$mode.sdc]} {
    error "no constraints for mode '$mode' in $here"
  }
  set files [list $here/$mode.sdc]
  if {[file exists $here/${mode}_case.sdc]} {
    lappend files $here/${mode}_case.sdc
  }
  return $files
}

# One corner's cell libraries and macro views. The typical corner is none of the flow's
# corners, so its cell libraries come from the platform and its macro views from
# TYPICAL_MACRO_LIBS.
proc read_corner {corner} {
  set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
  dict set libraries typical $::env(TC_NLDM_LIB_FILES)
  if {[info exists ::env(TYPICAL_MACRO_LIBS)]} {
    dict lappend libraries typical {*}$::env(TYPICAL_MACRO_LIBS)
  }
  if {![dict exists $libraries $corner]} {
    error "unknown corner '$corner'"
  }
  foreach lib [dict get $libraries $corner] {
    read_liberty $lib
  }
}

# Extracted wires reach the timer through a SPEF file; they come before the constraints, so
# that the register standing for the mean clock arrival is picked on the real wires.
proc read_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
}

switch $kind {
  spef {
    # The kit has one set of extraction rules, so every corner gets the same wires.
    read_corner $which
    read_db $odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $folder/${name}_$which.spef
    puts "Wrote $folder/${name}_$which.spef"
  }
  lib {
    # One corner a session: with several corners loaded, every model gets the slow corner's
    # clock-to-output.
    read_corner $which
    read_db $odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set spef $folder/${name}_${mode}_$which.spef.tmp
    read_extracted $spef
    file delete $spef

    # The model is written without port drivers, because write_timing_model counts the clock
    # port's driving cell into every arc. The mode's files are read with set_driving_cell
    # turned off, so that they stay the files that sign-off reads.
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
    foreach sdc [mode_constraints $mode] {
      read_sdc $sdc
    }
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell
    set_propagated_clock [all_clocks]

    set library ${name}_${mode}_$which
    write_timing_model -library_name $library -cell_name $name $folder/$library.lib
    puts "Wrote $folder/$library.lib"
  }
  sdc {
    # Port budgets count from the mean clock arrival, so the written file names the register
    # that stands for it in this layout, picked on the extracted wires at the slow corner.
    set ::env(CORNERS) slow
    load_tile_database $odb
    set spef $folder/${name}_$which.spef.tmp
    read_extracted $spef
    file delete $spef
    foreach sdc [mode_constraints $which] {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $folder/${name}_$which.sdc
    puts "Wrote $folder/${name}_$which.sdc"
  }
  netlist {
    # Taps, fillers and decaps have no signal pin and stay out of both netlists.
    foreach lib $::env(SLOW_LIB_FILES) {
      read_liberty $lib
    }
    read_db $odb
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
      set signals [lmap term [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set term
      }]
      if {[llength $signals] == 0} {
        lappend physical $master
      }
    }
    write_verilog -remove_cells $physical $folder/$name.v
    write_verilog -include_pwr_gnd -remove_cells $physical $folder/${name}_supply.v
    puts "Wrote $folder/$name.v and $folder/${name}_supply.v, without [llength $physical] physical cells"
  }
  default {
    error "unknown hand-off kind '$kind'"
  }
}
