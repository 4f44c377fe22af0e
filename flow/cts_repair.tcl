# Repair after the tree

# Load the tree session's database in a session of its own
# Repair in the tree session itself crashed (signal 11 in repair_design) once the clock gates were
# copied and the clock pin moved, while the same database repaired cleanly when loaded afresh.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Estimate the trunk on M6, as the tree session did
set_wire_rc -clock -layer M6

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# Repair the slew and load that the chain wiring adds, then legalize the new buffers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Bring the clock pins within the slew target
source $::env(FLOW_DIR)/clock_slew.tcl
repair_clock_slew 40.0 clock_split

# Read the functional constraints again on the repaired tree
# The port budgets count from the mean clock arrival as the SDC measures it when read. Read before
# the slew repair, the index ports' reference pin sat 33 ps off the mean of the final tree.
source $::env(FLOW_DIR)/modes.tcl
use_constraints $::env(FUNCTIONAL_SDC)
report_clock_skew -digits 1

# Repair setup and hold at both corners, then legalize
# The margins are set here rather than in the shared settings, so that floorplan and placement
# stay as they were.
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 5
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair hold in scan shift, then legalize the new cells
source $::env(FLOW_DIR)/shift_hold.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Check that no clock net carries a non-default rule
# The trees are built without one, so that the route and the ECO route read the clock nets alike.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "[$net getName] carries the non-default rule [[$net getNonDefaultRule] getName]"
  }
}

# Check that the repairs kept every sink of a clock at one depth
source $::env(FLOW_DIR)/clock_depth.tcl
if {[report_clock_depth "after the tree repairs" {core_clk reg_clk}]} {
  error "tree: the repairs left a clock's sinks at more than one depth"
}

# Write the repaired tree for the copy to 4_cts
write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
