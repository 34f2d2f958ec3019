set here [file dirname [info script]]
source $here/clock_shift.sdc
source $here/variation.sdc

# MODE
# Scan shift holds the scan enable and test mode high; every chain shifts on the same clock port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $here/drivers.sdc
source $here/interface.sdc
