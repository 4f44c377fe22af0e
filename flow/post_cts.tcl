# After the tree

source $::env(FLOW_DIR)/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Read the constraints again with the tree built
# The port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# Stitch the scan chains leaf by leaf, now that the leaves are known
source $::env(FLOW_DIR)/scan_stitch.tcl
