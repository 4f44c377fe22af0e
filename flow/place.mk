# Placement settings

# Spread the logic a little further
# At 0.60 the placer packed the logic into the west and north and left the north-east nearly empty,
# and main run 4's congestion map was hottest over the packed logic.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Release the scan enable tree and connect new cells to the supplies
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# Buffer the scan_mode port around the repair after placement
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl

# Repair data slew to 80% of the limit
# Main run 6 repaired to the full 70 ps at each stage, and 477 pins ended between 70 and 86 ps on
# the routed wires, which the placement and global-route estimates had put under the limit.
export SLEW_MARGIN = 20
