# REPAIR ON THE GLOBAL ROUTES
# Setup only. With both corners loaded the control clock takes the slow corner's latency up to
# its gate at the fast corner too, so hold is repaired in sessions of one mode and one corner
# after the tree and after routing.
if {[info commands ::repair_timing_both] eq ""} {
  rename ::repair_timing_helper ::repair_timing_both
  proc ::repair_timing_helper {args} {
    ::repair_timing_both -setup {*}$args
  }
}
