# Clock tree settings

# Build small clusters from LVT buffers, with a buffer at least every 20 um of wire
# A BUFx4 meets the 45 ps clock slew at SS only to about 13 fF. Left to its defaults the tree
# builder drove up to 16 leaf buffers over 80 um from one net and the first tree reached 130 ps.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 15 \
                  -distance_between_buffers 20 -branching_point_buffers_distance 10 -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Copy each clock gate whose registers span more than 40 um, one copy for each group of them
# Left whole, such a gate's subtree spans the block and is clocked far ahead of the flops nearby.
export CLONE_GATE_DIAMETER = 40
export CLONE_GATE_LEAST_GROUP = 8

# Take the SRAM clock pins off the tree, then hang them back on and repair timing
# The tree step's own repair runs against the ideal port budgets, so it is skipped and the
# post-tree script reads the SDC again with the tree built, then repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/batch_splitter_func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/batch_splitter_shift.sdc
