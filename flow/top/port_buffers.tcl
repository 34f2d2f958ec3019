# PORT BUFFERS
# Timing-driven placement has turned the buffers of a few long port nets into
# inverter pairs, and an input with two loads (rst_ctrl_n) had none. Each such
# port gets a buffer of its own again, at its pin.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  # An output that also feeds logic stays as it is; an input with several loads gets one buffer.
  if {[llength $iterms] > 1 && [$bterm getIoType] ne "INPUT"} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -location $location -buffer_name port_buffer -net_name port_net
  incr added
}

# Every switching port keeps its buffer from here on; repair may still buffer
# the nets behind it.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  incr kept
}
utl::info FLW 943 "Port buffers: $added added, $kept kept from repair"
