# Picture of a layout from its DEF, for the run records.
lassign $::env(SESSION_ARGS) def png
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def

# The rails on M1 and M2 would hide the cells, so this session drops them before drawing.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M1 M2}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 380.0}] $png
