# What the hand-off's sessions share: the constraint files of a mode and the libraries of a
# corner, in the layout tool and in the open timer alike.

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
# TYPICAL_MACRO_LIBS. A library that has a run-time copy in the folder COPIES (made by
# scripts/icg_liberty.py) is read from there.
proc read_corner {corner {copies ""}} {
  set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
  dict set libraries typical $::env(TC_NLDM_LIB_FILES)
  if {[info exists ::env(TYPICAL_MACRO_LIBS)]} {
    dict lappend libraries typical {*}$::env(TYPICAL_MACRO_LIBS)
  }
  if {![dict exists $libraries $corner]} {
    error "unknown corner '$corner'"
  }
  foreach lib [dict get $libraries $corner] {
    set copy [file join $copies [regsub {\.gz$} [file tail $lib] ""]]
    if {$copies ne "" && [file exists $copy]} {
      set lib $copy
    }
    read_liberty $lib
  }
}
