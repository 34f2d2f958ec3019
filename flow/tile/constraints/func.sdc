set here [file dirname [info script]]
source $here/clock_core.sdc
source $here/variation.sdc

# MODE
# Functional operation holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $here/drivers.sdc
source $here/interface.sdc
