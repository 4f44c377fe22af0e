# Clock tree settings

# Copy each clock gate for each group of its registers within 24 fF and 40 um
# An ICGx8DC drives 24 fF within about 40 ps at SS, so every copy drives its registers directly and
# no net between a gate and its registers is left for the trunk.
export CLONE_GATE_LOAD = 24
export CLONE_GATE_DIAMETER = 40
export CLOCK_SMALL_GATE_LOAD = 9
export CLOCK_WIRE_LOAD = 0.17

# Build the trunk from BUFx24 taps and levels of up to six buffers
# A tap carries up to 48 fF of gates, leaf buffers and wire, which a BUFx24 drives within about 40 ps
# at SS. The levels above carry long nets, whose wire resistance adds to the slew at their far ends,
# so they are held to 36 fF. Ungated flops hang on leaf BUFx24s in groups of up to 40 fF, and each
# SRAM pin on a BUFx12f.
export CLOCK_TREE_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_SRAM_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_LEAF_LOAD = 40
export CLOCK_LEAF_DIAMETER = 30
export CLOCK_TAP_LOAD = 48
export CLOCK_TAP_DIAMETER = 60
export CLOCK_LEVEL_LOAD = 36
export CLOCK_TREE_FANOUT = 6

# Keep the tree builder off the scripted trees
# The pre-tree script builds both trees, so each port's net reaches only its root buffer, and the
# builder skips both nets (CTS-0041) and adds no cell or non-default rule.
export CTS_ARGS = -clk_nets {core_clk reg_clk} -apply_ndr none -buf_list {BUFx24_ASAP7_75t_L}

# Repair timing after the post-tree script reads the SDC again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/batch_splitter_func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/batch_splitter_shift.sdc
