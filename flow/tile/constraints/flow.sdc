# Implementation constraints: the core clock with scan_en and test_mode left free,
# so that shift paths are timed and get hold repair beside the functional ones.
set here [file dirname [info script]]
source $here/clock_core.sdc
source $here/variation.sdc
source $here/drivers.sdc
source $here/interface.sdc
