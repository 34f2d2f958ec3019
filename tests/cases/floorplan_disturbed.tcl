# A disturbed tile for the floorplan check: one column pin moved to the south edge, two column
# pins swapped across their groups, and one scan flop taken out of its chain.
set block [ord::get_db_block]

proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A column pin on the south edge.
lassign [pin_centre "col_strobe\[3\]"] x y
place_pin -pin_name "col_strobe\[3\]" -layer M5 -location [list $x 0] -force_to_die_boundary

# Strobes of columns 5 and 10 change places along the north edge.
set five [pin_centre "col_strobe\[5\]"]
set ten [pin_centre "col_strobe\[10\]"]
place_pin -pin_name "col_strobe\[5\]" -layer M5 -location $ten -force_to_die_boundary
place_pin -pin_name "col_strobe\[10\]" -layer M5 -location $five -force_to_die_boundary

# One scan input taken off its chain.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
