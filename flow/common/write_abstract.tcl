# Abstract views of a placed or routed block: the LEF, or the Liberty model at one corner.
# Each corner runs in its own session, because a session with several corners loaded gives
# every view the slow corner's clock-to-output.
# SESSION_ARGS: DATABASE FOLDER KIND [WIRES], KIND lef, slow, typical or fast, WIRES placement
# (default) or extracted for a routed database with its clock tree.
source [file dirname [info script]]/load.tcl
lassign [session_args 3] odb folder kind wires
set name $::env(DESIGN_NAME)

if {$kind eq "lef"} {
  read_db $odb
  write_abstract_lef -bloat_occupied_layers $folder/$name.lef
  puts "Wrote $folder/$name.lef"
  exit 0
}

# The typical corner is not one of the flow's corners; its libraries come from the platform.
set libraries [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TC_NLDM_LIB_FILES]
if {![dict exists $libraries $kind]} {
  error "unknown view '$kind'"
}
foreach lib $::env([dict get $libraries $kind]) {
  read_liberty $lib
}
read_db $odb

# Extracted wires reach the timer through a SPEF file, and come before the constraints, so that
# the register standing for the mean clock arrival is picked on the real wires.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$wires eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $folder ${name}_$kind.spef.tmp]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set ::clock_tree_built 1
}

# The model constraints have no port drivers, which the model would otherwise count into every
# arc; the top's own cells drive the tile's pins.
read_sdc $::env(MODEL_SDC_FILE)
if {$wires eq "extracted"} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${name}_$kind $folder/${name}_$kind.lib
puts "Wrote $folder/${name}_$kind.lib"
