# Before the tree

# Estimate the trunk on M6
# The platform estimates clock wires at 51 ohm/um, four times the resistance of M6 and M7, which
# the trunk uses. Leaf nets take the signal estimate.
set_wire_rc -clock -layer M6

# Take the SRAM clock pins off their nets
# Each SRAM is hung back on the tree behind a buffer of its own once the gates are copied, and keeps
# its pin and former net as a property until then.
set count 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  odb::dbStringProperty_create $inst clock_pin [[$iterm getMTerm] getName]
  odb::dbStringProperty_create $inst clock_net [[$iterm getNet] getName]
  $iterm disconnect
  incr count
}
puts "Took $count SRAM clock pins off their nets"
if {$count == 0} {
  error "found no SRAM clock pin"
}

# Give each clock gate whose registers spread wide a copy for each group of them
source $::env(FLOW_DIR)/clone_gates.tcl

# Build both clock trees
source $::env(FLOW_DIR)/clock_tree.tcl
