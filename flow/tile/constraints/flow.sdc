# Implementation constraints: the core clock with scan_en and test_mode left free,
# so that shift paths are timed and get hold repair beside the functional ones.
set here [file dirname [info script]]
source $here/clock_core.sdc
source $here/variation.sdc
source $here/drivers.sdc
source $here/interface.sdc

# TEST PINS
# scan_en changes only between shift and capture, on the 10 ns shift clock, and test_mode is
# static; both are held constant by case analysis in every sign-off mode. In this flow they are
# timed at the core clock for hold only, which the scan enables of the flops need.
set_false_path -setup -from [get_ports {scan_en test_mode}]
