# ROWS AND TAPS
# Rows stop 1.08 um beside each macro, which leaves room for pin access, and one
# row above and below it. Pieces under 14 um (channels, margins and the gap
# between back-to-back banks) are dropped, because they would get no tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 \
  -halo_width_y 0.27 \
  -row_min_width 14
