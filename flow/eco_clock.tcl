# Post-route clock slew splits

# The session reads the routed database with its extracted wires at the slow corner and finds every
# clock net with a load pin over ECO_CLOCK_SLEW_TARGET. A net driven by a tree buffer is split in
# two: the half of its loads farther from the driver goes to a new buffer of the driver's master,
# fed from the driver's own input net, so every sink keeps its count of buffers from the port. Each
# split is written to ECO_CLOCK_SPLITS as the driver, its net and the pins to move.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/points.tcl
set ::env(SIGNOFF_ROLE) slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_INPUT)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set block [ord::get_db_block]
set target $::env(ECO_CLOCK_SLEW_TARGET)

# Find the clock nets over the target
set channel [open $::env(ECO_CLOCK_SPLITS) w]
set splits 0
set left {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]]
  }
  if {$worst <= $target} {
    continue
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2} {
    lappend left [format "%s (%.1f ps)" [$net getName] $worst]
    continue
  }

  # Move the half of the loads whose centroid lies farther from the driver
  lassign [inst_centre $driver] driver_x driver_y
  lassign [bisect_points $loads] first second
  lassign [points_centroid $first] first_x first_y
  lassign [points_centroid $second] second_x second_y
  if {abs($first_x - $driver_x) + abs($first_y - $driver_y) > abs($second_x - $driver_x) + abs($second_y - $driver_y)} {
    set second $first
  }
  set pins [lmap point $second { set iterm [lindex $point 0]; list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  puts $channel [list [$driver getName] [$net getName] $pins]
  puts [format "eco: clock net %s at %.1f ps, %d of its %d loads to a new %s" [$net getName] $worst \
    [llength $second] [llength $loads] [[$driver getMaster] getName]]
  incr splits
}
close $channel
puts "eco: $splits clock nets over $target ps split, [llength $left] driven by no buffer left as they are [lrange $left 0 9]"
