# After global routing

# Draw the routing congestion while the router's grid is loaded
# A picture that fails is reported and the stage goes on, so that a display problem does not
# cost the routed database.
if {[catch {
  save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} $::env(REPORTS_DIR)/congestion.png
} message]} {
  puts "picture: the congestion picture was not saved: $message"
}

# Repair the clock slew on the global routes
# The tree's repair works on placement estimates. In main run 6, 26 clock pins read over 45 ps at
# SS on the global routes, and 17 were over after detailed routing. A second pass takes the nets
# whose upsized driver still leaves the wire too slow, once the edited nets have routes of their own.
source $::env(FLOW_DIR)/clock_slew.tcl
foreach pass {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_clock_slew 40.0 clock_route_split_$pass
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_slew_$pass.rpt
}

# Repair the timing that the clock edits moved
estimate_parasitics -global_routing
report_clock_skew -digits 1
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
