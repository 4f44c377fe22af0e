# Before repair after placement

source $::env(FLOW_DIR)/setup.tcl

# Buffer the scan_mode port
# buffer_ports passes over an input that the SDC holds by case analysis, which left the scan_mode
# net unbuffered and 111 ps slow at SS in main run 6. The case value is lifted until the repair
# has run, so that repair_design sees the net's slew, and set again after it.
set port_box [[[ord::get_db_block] findBTerm scan_mode] getBBox]
set port_x [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
unset_case_analysis [get_ports scan_mode]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_mode -location [list $port_x $port_y] \
  -buffer_name scan_mode_input -net_name scan_mode_buffered
