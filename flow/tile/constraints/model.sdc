# Constraints for the tile's timing views. They leave out the port drivers, which the views
# would otherwise count into every arc; the top's own cells drive the tile's pins.
set here [file dirname [info script]]
source $here/clock_core.sdc
source $here/variation.sdc

# MODE
# The views describe functional operation, with the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $here/interface.sdc
