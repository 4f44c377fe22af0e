# Second post-route slew round, by threshold voltage alone

# The ECO (flow/eco.tcl) chooses its swaps on the routed wires, but a resized cell is legalized and
# its nets are routed anew, so their slews can end well above the estimate that chose the swap.
# This stage extracts the ECO's database in a session of its own, chooses faster
# threshold voltages at the slow corner in both modes and checks hold at the fast corner
# (flow/eco_vt_size.tcl), and applies the swaps. A flavor swap keeps the cell's layout, so no cell
# moves and no wire changes.
source $::env(FLOW_DIR)/setup.tcl
set start [clock seconds]
set work [file join $::env(OBJECTS_DIR) eco_vt]
file delete -force $work
file mkdir $work

# Run a script in a session of its own, with the given environment
proc session {script log args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  puts "eco: [file tail $script] ([file tail $log])"
  if {[catch {exec {*}$::env(OPENROAD_CMD) -no_splash $script > $log 2>@1} message]} {
    puts [exec tail -n 20 $log]
    error "eco: [file tail $script] failed, see $log"
  }
  foreach line [split [exec cat $log] \n] {
    if {[string match "eco:*" $line] || [string match "extract:*" $line]} {
      puts $line
    }
  }
}

# Extract the ECO's database
set spef [file join $work eco.spef]
session $::env(FLOW_DIR)/eco_extract.tcl [file join $work extract.log] EXTRACT_ODB $::env(ECO_INPUT) \
  EXTRACT_SPEF $spef

# Choose the swaps at the slow corner, then check hold at the fast one
set swaps [file join $work swaps.tsv]
close [open $swaps w]
set modes [list func $::env(FUNCTIONAL_SDC) shift $::env(SHIFT_SDC)]
foreach corner {slow fast} {
  foreach {mode sdc} $modes {
    session $::env(FLOW_DIR)/eco_vt_size.tcl [file join $work size_${corner}_$mode.log] ECO_CORNER $corner \
      ECO_MODE $mode ECO_SDC $sdc ECO_SPEF $spef ECO_SWAPS $swaps
  }
}

# Apply the swaps, each of which must keep its cell's layout
read_db $::env(ECO_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set count 0
set channel [open $swaps]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name old new kind
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old || $kind ne "vt"} {
    error "eco: swap line '$line' does not match the database or is not a flavor swap"
  }
  set old_master [$inst getMaster]
  set new_master [$db findMaster $new]
  if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
    error "eco: $old and $new differ in size"
  }
  $inst swapMaster $new_master
  incr count
  puts "eco: $name $old -> $new ($kind)"
}
close $channel
puts "eco: $count cells swapped to a faster flavor"
write_db $::env(ECO_OUTPUT)
puts "eco: done in [expr {([clock seconds] - $start) / 60}] min"
