# Parasitics of a routed layout from its DEF, extracted by the open timer's own extractor with
# the platform's via resistances: the extraction that sign-off makes, which reads long clock
# wires up to 11 ps apart from the layout tool's own. Serves either level; the tile has no
# macro LEFs.
# SESSION_ARGS: DEF SPEF
source [file join [file dirname [info script]] extract.tcl]
lassign $::env(SESSION_ARGS) def spef
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $def
::via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
