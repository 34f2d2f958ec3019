# Extraction of a routed layout for timing in the flow's own sessions: the platform's via
# resistances, which the technology LEF leaves out, and the extraction rules.
proc ::via_resistances {} {
  set technology [ord::get_db_tech]
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [$technology findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $stream
}

proc ::extract_layout {spef} {
  ::via_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
}
