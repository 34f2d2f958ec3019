# DIE SIZE FROM THE TILE OUTLINE
#
# The eight tiles stand in one row under the north edge, and the spine of
# banks and shared logic lies south of them. All sizes are in nanometres, so
# every sum stays an integer.
#
#   width  = 2 x (core margin + side margin) + 8 x tile width + 7 x channel
#   height = 2 x core margin + south band + macro band + gap band
#            + tile height + port strip
#
# Tile pitch is the tile width plus a channel of 7.5 um or more, rounded up to
# 0.432 um, the common step of the sites (0.054) and the M5 tracks (0.048).
# With the first tile on that step too, every tile pin lies on a top M5 track.
# The 95.04 um tile gives a pitch of 102.816 um and a channel of 7.776 um,
# inside the 10 um limit.
# The first tile stands one channel inside the core edge, so the outer banks
# sit as far from the edge as from their neighbours.
#
# South band: 44 rows (11.88 um) for the readout chain, register bus, frame
# controller and AXI slave, under the banks and beside the south pins.
# Macro band: the fakeregfile is 33.6 um tall; its bottom lies on a multiple
# of 2.16 um (rows and M4 tracks), so its M4 pins sit on the top's tracks.
# Gap band: rows between the banks and the tiles for the lane registers and
# the tiles' south pins, at least 4 um, rounded up so that the tiles' bottom
# lies on 8.64 um (rows, M4 and M6 tracks).
# Port strip: 20 rows (5.4 um) over the tiles for the column ports' buffers;
# 592 buffers a tile fill about a tenth of it.

namespace eval ::floorplan {
  variable tiles 8
  variable banks_per_tile 4
  variable site 54
  variable row 270
  variable core_margin_x 1296
  variable core_margin_y 1080
  variable tile_step 432
  variable channel_min 7500
  variable south_band [expr {44 * 270}]
  variable gap_min 4000
  variable strip [expr {20 * 270}]
  variable macro_step 2160
  variable tile_y_step 8640
}

proc ::floorplan::round_up {value step} {
  expr {(($value + $step - 1) / $step) * $step}
}

proc ::floorplan::master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "floorplan: no master $name loaded"
  }
  list [$master getWidth] [$master getHeight]
}

# GEOMETRY
# Computes every position from the loaded masters; later steps call it again.
proc ::floorplan::derive {} {
  variable tiles
  variable core_margin_x
  variable core_margin_y
  variable tile_step
  variable channel_min
  variable south_band
  variable gap_min
  variable strip
  variable macro_step
  variable tile_y_step
  variable geometry

  lassign [master_size lidar_tile] tile_w tile_h
  lassign [master_size fakeregfile_128x64] bank_w bank_h

  set pitch [round_up [expr {$tile_w + $channel_min}] $tile_step]
  set channel [expr {$pitch - $tile_w}]
  set tile_x0 [round_up [expr {$core_margin_x + $channel}] $tile_step]

  set bank_y [round_up [expr {$core_margin_y + $south_band}] $macro_step]
  set tile_y [round_up [expr {$bank_y + $bank_h + $gap_min}] $tile_y_step]
  set core_top [expr {$tile_y + $tile_h + $strip}]

  set die_w [expr {2 * $tile_x0 + $tiles * $tile_w + ($tiles - 1) * $channel}]
  set die_h [expr {$core_top + $core_margin_y}]

  set geometry [dict create \
    tile_w $tile_w tile_h $tile_h bank_w $bank_w bank_h $bank_h \
    pitch $pitch channel $channel tile_x0 $tile_x0 tile_y $tile_y \
    bank_y $bank_y die_w $die_w die_h $die_h \
    core [list $core_margin_x $core_margin_y \
      [expr {$die_w - $core_margin_x}] $core_top]]
  return $geometry
}

proc ::floorplan::um {value} {
  format %.3f [expr {$value / 1000.0}]
}

# DIE AND CORE
# Before the floorplan is initialised, hand the die and core to the flow.
if {[info exists ::env(DIE_AREA)] == 0 || $::env(DIE_AREA) eq ""} {
  set geometry [::floorplan::derive]
  lassign [dict get $geometry core] cx0 cy0 cx1 cy1
  set ::env(DIE_AREA) [list 0 0 \
    [::floorplan::um [dict get $geometry die_w]] \
    [::floorplan::um [dict get $geometry die_h]]]
  set ::env(CORE_AREA) [list [::floorplan::um $cx0] [::floorplan::um $cy0] \
    [::floorplan::um $cx1] [::floorplan::um $cy1]]
  puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA),\
    channel [::floorplan::um [dict get $geometry channel]] um"
}
