# Abstract views of a placed or routed block: the LEF, or the Liberty model at one corner.
# Each corner runs in its own session, because a session with several corners loaded gives
# every view the slow corner's clock-to-output.
source [file dirname [info script]]/load.tcl
lassign [session_args 3] odb folder kind
set name $::env(DESIGN_NAME)

if {$kind eq "lef"} {
  read_db $odb
  write_abstract_lef -bloat_occupied_layers $folder/$name.lef
  puts "Wrote $folder/$name.lef"
  exit 0
}

foreach lib $::env([string toupper $kind]_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
read_sdc $::env(MODEL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${name}_$kind $folder/${name}_$kind.lib
puts "Wrote $folder/${name}_$kind.lib"
