# After the tree

source $::env(FLOW_DIR)/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Tell whether an instance is a buffer or inverter of the tree
proc is_tree_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Collect the leaf buffers that drive flops under each SRAM's former clock net
# The walk stops at clock gates, so every leaf found is on the ungated tree, as the SRAMs are.
# Leaves that drive only clock gates are passed over, since the tree clocks those early. The tree
# builder's dummy loads are buffers with no output net.
proc leaf_buffers {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_tree_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set leaf 0
      foreach load [$output getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![is_tree_buffer [$load getInst]] && ![$master isBlock] &&
            ![string match ICG* [$master getName]]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend found $inst
      }
      lappend nets $output
    }
  }
  return $found
}

# Return the centre of an instance pin in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Hang each SRAM clock pin on the register tree behind a buffer of its own
# The buffer's input joins the net that feeds the leaf buffer nearest the pin, so the pin sees
# one buffer stage below that net, as the flops beside it do. A BUFx12f keeps the 25 fF pin
# within the clock slew limit at SS.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set site_width [to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set face_gap 3.0
set index 0
set srams {}
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst clock_pin] ne "NULL"} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set pin_property [odb::dbStringProperty_find $inst clock_pin]
  set iterm [$inst findITerm [$pin_property getValue]]
  set root_name [[odb::dbStringProperty_find $inst clock_net] getValue]
  set root [$block findNet $root_name]
  set leaves [leaf_buffers $root]
  if {![llength $leaves]} {
    error "no leaf buffer under $root_name for [plain_name [$iterm getInst]]"
  }
  lassign [pin_centre $iterm] pin_x pin_y
  set nearest ""
  set nearest_distance 1e9
  foreach leaf $leaves {
    lassign [pin_centre [$leaf findITerm A]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]

  # Place the buffer just outside the SRAM's pin face
  set macro [[$iterm getInst] getBBox]
  set width [to_microns [$buffer_master getWidth]]
  if {$pin_x - [to_microns [$macro xMin]] < [to_microns [$macro xMax]] - $pin_x} {
    set x [expr {[to_microns [$macro xMin]] - $face_gap - $width}]
  } else {
    set x [expr {[to_microns [$macro xMax]] + $face_gap}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation [to_dbu [snap_down $x $site_width]] [to_dbu [snap_down $pin_y 0.27]]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "Hung %s on %s behind %s, %.1f um from leaf buffer %s" [plain_name [$iterm getInst]] \
    [$feed getName] [$buffer getName] $nearest_distance [$nearest getName]]
  odb::dbProperty_destroy $pin_property
  odb::dbProperty_destroy [odb::dbStringProperty_find $inst clock_net]
  incr index
}
if {![llength $srams]} {
  error "found no SRAM taken off the tree"
}
global_connect

# Read the constraints again with the tree built
# The port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# Stitch the scan chains leaf by leaf, now that the leaves are known
source $::env(FLOW_DIR)/scan_stitch.tcl

# Return the clock nets whose worst pin slew is over a target, each with its driver and loads
proc clock_nets_over {target} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $target} {
      lappend found [list $net $driver $loads $worst]
    }
  }
  return $found
}

# Split a clock net's loads in two along its longer side, each half behind a buffer of its own
proc split_clock_net {net loads master name} {
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[pin_centre $iterm]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set middle [expr {[llength $points] / 2}]
  set half 0
  foreach group [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]] {
    set pins [lmap point $group { sta::find_pin "[[[lindex $point 0] getInst] getName]/[[[lindex $point 0] getMTerm] getName]" }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
    insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] -buffer_name ${name}_$half \
      -net_name ${name}_$half
    [[lindex $group 0 0] getNet] setSigType CLOCK
    incr half
  }
}

# Return the output pin of an instance
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Put a buffer on a clock net halfway between its driver and its loads' centre, driving all the loads
proc repeat_clock_net {net driver loads master name} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [pin_centre [output_of $driver]] driver_x driver_y
  set x [expr {($x + $driver_x) / 2}]
  set y [expr {($y + $driver_y) / 2}]
  set pins [lmap iterm $loads { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name
  [[lindex $loads 0] getNet] setSigType CLOCK
}

# Return the half perimeter of the box around some pins, in microns
proc pin_spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
                [tcl::mathfunc::min {*}$ys]}]
}

# Bring the clock pins within the slew target
# The tree builder sizes its buffers against the library's limit of 320 ps, far above the 45 ps
# that the clock pins must meet at SS. A net whose driver is itself slow gets a larger driver, up
# to a BUFx16f, since larger ones load the net above them too much. A net whose slew builds up
# along the wire, or whose driver is a clock gate, is split in two, each half behind a buffer at
# its centre, and one whose loads sit together gets a buffer on the way to them. The target leaves
# 5 ps for the routed wires.
# Nets that a port drives are left alone, since any change to them here stopped the parasitics
# estimate (EST-0104). One pass is made, because the slews read back in the same session after the
# insertions came out far too high (up to 90 ps on nets that a fresh session timed at 10 ps), and
# further passes only stacked buffers on the tree.
set target 40.0
set ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set split_master BUFx12f_ASAP7_75t_L
set over [clock_nets_over $target]

# Sort the nets into those to upsize and those to split or buffer
set upsize {}
set rebuffer {}
foreach entry $over {
  lassign $entry net driver loads worst
  if {$driver eq ""} {
    continue
  }
  set step [lsearch -exact $ladder [[$driver getMaster] getName]]
  set output [output_of $driver]
  set driver_slew [get_property [sta::find_pin "[$driver getName]/[[$output getMTerm] getName]"] slew_max]
  if {$step >= 0 && $step < [llength $ladder] - 1 && ($driver_slew > 0.7 * $target || [llength $loads] < 2)} {
    lappend upsize [list $driver [lindex $ladder [expr {$step + 1}]]]
  } else {
    lappend rebuffer $entry
  }
}

# Swap the masters first and estimate again
# The buffer insertion refuses to start while nets edited in the database wait for parasitics.
foreach pair $upsize {
  [lindex $pair 0] swapMaster [$db findMaster [lindex $pair 1]]
}
estimate_parasitics -placement
set splits 0
foreach entry $rebuffer {
  lassign $entry net driver loads worst
  if {[llength $loads] > 1 && [pin_spread $loads] > 10.0} {
    split_clock_net $net $loads $split_master clock_split_$splits
  } else {
    repeat_clock_net $net $driver $loads $split_master clock_split_$splits
  }
  incr splits
}
estimate_parasitics -placement
puts "Clock slew repair: [llength $over] nets over $target ps, [llength $upsize] drivers upsized,\
  [llength $rebuffer] nets split or buffered"

# Report the tree before repair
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

