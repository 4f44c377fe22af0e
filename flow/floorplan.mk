# Floorplan settings

# Fix the outline at RTL freeze
# The frozen RTL at 48% utilization, 1.2:1 width to height and a 2 um margin gave this die and core
# (61,455 cells and SRAMs, 14,194 um2). Written out, the outline no longer follows the netlist.
export DIE_AREA = 0 0 192.414 160.949
export CORE_AREA = 2.052 2.160 190.404 158.760

# Place pins, macros and the monitor keep-out
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl

# Rows, taps and the power grid
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Swap the flops for scan flops once the grid is in
export POST_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Signals on M2 to M7, supplies up to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
