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

# Buffer each clock port at its pin
# The ports are driven as by a BUFx2, which took 72 ps of slew at SS to reach the root buffer 73 um
# away in main run 6. The buffers go in before the first parasitics estimate, since the estimate
# stops (EST-0104) on a port net edited after it.
foreach clock_port {core_clk reg_clk} {
  set bterm [$block findBTerm $clock_port]
  set box [$bterm getBBox]
  set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name ${clock_port}_input -net_name ${clock_port}_root
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set root [[$buffer findITerm Y] getNet]
  $root setSigType CLOCK
  puts "Clock port $clock_port: [$buffer getName] drives [$root getName]"
}

# Estimate clock wires on M5, as the tree session did
set_wire_rc -clock -layer M5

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

# Write the repaired tree for the copy to 4_cts
write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
