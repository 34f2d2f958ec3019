# Reads the kit's libraries for the flow's corners, one database and the implementation constraints.
proc load_tile_database {odb {sdc ""}} {
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
      foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
  }
  read_db $odb
  if {$sdc ne ""} {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc session_args {count} {
  set words $::env(SESSION_ARGS)
  if {[llength $words] < $count} {
    error "expected $count arguments in SESSION_ARGS, got '$words'"
  }
  return $words
}
