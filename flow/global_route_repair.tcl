# Slew repair after the global-route repairs

# Repair slew again once timing repair is done
# repair_timing removes buffers that it finds needless for setup and hangs their loads on the driver
# above, with no look at slew. In main run 7 it removed 14 buffers after the stage's last
# repair_design, and one of them left 55 loads on a BUFx6f at 109 ps on the global routes, with
# 157 pins over 70 ps in all.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/setup.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/pre_global_route.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]

# Repair inside an incremental route
estimate_parasitics -global_routing
report_check_types -max_slew -violators -digits 1 > $::env(REPORTS_DIR)/global_route_slew_before.rpt
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1

# Repair the setup that the new buffers cost, keeping every buffer
# The buffers that repair_design added sit on critical nets too, and took setup at SS to -48.3 ps
# in main run 7. Buffer removal stays off, so that the repair cannot undo the slew fix.
set ::env(SKIP_BUFFER_REMOVAL) 1
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_timing.rpt
check_placement -verbose

# Repair shift hold once more, after the last clock edit
# The clock slew repair on the global routes moves the clock of every register below a shared net,
# after the tree stage's shift repair. Both corners are repaired, with a 5 ps margin as in the tree
# stage.
set ::shift_hold_estimate global_routing
set ::env(HOLD_SLACK_MARGIN) 5

# Give the port budget helper an empty record of reference-pin delays
# The session's constraints come from the written 5_1_grt.sdc, which does not load the helper, while
# the mode switch expects the record that the helper keeps. The functional SDC that the switch reads
# loads the helper itself.
namespace eval ::clock_arrival {
  variable referenced {}
}
global_route -start_incremental
source $::env(FLOW_DIR)/shift_hold.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
check_placement -verbose

# Report and write the database for detailed routing
estimate_parasitics -global_routing
report_check_types -max_slew -violators -digits 1 > $::env(REPORTS_DIR)/global_route_slew_after.rpt
source $::env(FLOW_DIR)/clock_slew.tcl
report_clock_slew "global route, after the slew and timing repairs" 38.0
report_clock_slew "global route, after the slew and timing repairs" 45.0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
