source $::env(PROJECT_ROOT)/flow/macro_diodes.tcl

# The repair after global routing mends setup only. Hold is repaired after the tree at the fast
# corner alone (hold_fast.tcl). In run b7 this repair, with both corners loaded and the global-route
# estimate, added 1,030 delay cells whose paths then held +0.65 to +1.35 ns at the routed fast
# corner, and one of them drove 0.41 pF of wire on a setup-critical path (2.4 ns). Without it, run b9
# missed hold by up to 0.375 ns at the fast corner into u_work0's input registers.
rename ::repair_timing_helper ::repair_timing_helper_both
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_both -setup {*}$args
}
