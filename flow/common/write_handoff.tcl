# Hand-off files of a routed block, one kind a session: the parasitics at one corner, the
# Liberty model of one mode at one corner, the constraints of one mode as the routed layout
# reads them, or the netlists.
# SESSION_ARGS: DATABASE FOLDER spef CORNER, DATABASE FOLDER lib CORNER MODE,
# DATABASE FOLDER sdc MODE, or DATABASE FOLDER netlist
# The hand-off's models (lib) read the wires from FOLDER/NAME_CORNER.spef, which the open
# extractor writes from the layout's DEF beforehand, as sign-off extracts them; the hand-off's
# constraints come from flow/common/handoff_sdc.tcl. The spef and sdc kinds write the flow's
# own views of a level, on the layout tool's extraction.
source [file dirname [info script]]/load.tcl
source [file join [file dirname [info script]] handoff_common.tcl]
lassign [session_args 3] odb folder kind which mode
set name $::env(DESIGN_NAME)
file mkdir $folder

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
    set spef $folder/${name}_$which.spef
    if {![file readable $spef]} {
      error "missing hand-off parasitics $spef"
    }
    read_spef $spef
    set ::clock_tree_built 1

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
