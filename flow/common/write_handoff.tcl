# Hand-off files of a routed block, one kind a session: the parasitics at one corner, or the
# constraints of one mode as the routed layout reads them.
# SESSION_ARGS: DATABASE FOLDER spef CORNER, or DATABASE FOLDER sdc MODE
source [file dirname [info script]]/load.tcl
lassign [session_args 4] odb folder kind which
set name $::env(DESIGN_NAME)
file mkdir $folder

switch $kind {
  spef {
    # The kit has one set of extraction rules, so both corners get the same wires.
    set ::env(CORNERS) $which
    load_tile_database $odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $folder/${name}_$which.spef
    puts "Wrote $folder/${name}_$which.spef"
  }
  sdc {
    # Port budgets count from the mean clock arrival, so the written file names the register
    # that stands for it in this layout, picked on the extracted wires.
    set ::env(CORNERS) slow
    load_tile_database $odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $folder/${name}_$which.spef.tmp
    write_spef $spef
    read_spef $spef
    file delete $spef
    set ::clock_tree_built 1
    read_sdc [file dirname $::env(TILE_SDC_FILE)]/$which.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $folder/${name}_$which.sdc
    puts "Wrote $folder/${name}_$which.sdc"
  }
  default {
    error "unknown hand-off kind '$kind'"
  }
}
