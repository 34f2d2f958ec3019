# LAYOUT PICTURE
# A DEF drawn without its supply nets, whose straps up to M9 would hide the rest.
lassign $::env(SESSION_ARGS) def png area
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def

set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {$area ne ""} {
  lappend options -area $area
}
save_image -width 4800 {*}$options $png
