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
# The tree's repair works on placement estimates. Each pass takes the nets still over the target
# once the nets that the pass before edited have routes of their own, until none is over or none
# can be edited. Copies of a driver load the net above it, so the repair climbs the tree a level a
# pass, and the tree has seven. A net whose loads' pins add up to more than 20 fF is shared among as many copies
# of its driver as that load needs. The target leaves 7 ps for the routed wires.
source $::env(FLOW_DIR)/clock_slew.tcl
set clock_slew_target 38.0
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -global_routing
  report_clock_slew "global route, before pass $pass" $clock_slew_target
  global_route -start_incremental
  lassign [repair_clock_slew $clock_slew_target clock_route_split_$pass 20.0] nets_over nets_edited
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_slew_$pass.rpt
  if {$nets_over == 0 || $nets_edited == 0} {
    break
  }
}
estimate_parasitics -global_routing
report_clock_slew "global route, after the clock slew repair" $clock_slew_target
report_clock_slew "global route, after the clock slew repair" 45.0
source $::env(FLOW_DIR)/clock_depth.tcl
if {[report_clock_depth "global route, after the clock slew repair" {core_clk reg_clk}]} {
  error "global route: the clock slew repair left a clock's sinks at more than one depth"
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
