# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed M5 and M6 straps in the rows. M7 runs over the whole
# die, tiles included, and M8 and M9 carry power only, wide and close, since the
# bumps feed M9 and the top's drop budget is 2.1%. The estimate on the first
# placement put most of the drop in the rails between M5 pairs 5.4 um apart and
# in the M6 that feeds the banks' M5 straps, so both run at half that pitch.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.3
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.3

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default V6 cuts stand 34 nm apart where the deck wants 45, and default V8
# arrays break the layout rules: both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile's supply pins are M6 straps; the core grid's M7 straps cross them. The
# core grid's M6 straps stop 0.216 um short of each tile's sides, since one that
# ended 52 nm from the tile's M6 obstruction broke the spacing rule there.
define_pdn_grid -name tile -macro -cells {lidar_tile} -voltage_domains CORE \
  -halo {0.216 0 0.216 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# BANKS
# The bank macro's supply pins are M4 straps along its width. Close M5 straps
# over it pick them up and reach the core grid's M6.
define_pdn_grid -name bank -macro -cells {fakeregfile_128x64} -voltage_domains CORE \
  -halo {1.08 0 1.08 0}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
