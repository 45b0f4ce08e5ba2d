# Global route repair of the top: setup only (PRE_GLOBAL_ROUTE_TCL)
#
# The tree step times the clock wires with the figures measured on routed trunks
# (CLOCK_WIRE_RC), and its hold repair is made against them. Global route gives the clock
# nets the kit's layer figures, about twice the routed capacitance of a trunk, so its hold
# repair timed a slower tree than the routed one. It answered 2,440 endpoints with 1,969
# buffers and took the hold buffers over 10% of the cell area. Hold that routing leaves is
# left to a repair on the routed database.
proc repair_timing_helper {args} {
  set additional_args {}
  append_env_var additional_args SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var additional_args TNS_END_PERCENT -repair_tns 1
  lappend additional_args -setup {*}$args -verbose
  log_cmd repair_timing {*}$additional_args
}
