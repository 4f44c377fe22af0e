# Clock slew repair

source $::env(FLOW_DIR)/setup.tcl

# Return the centre of an instance pin in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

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

# Return the summed input capacitance of some pins in fF, at the largest of the loaded corners
proc pin_load {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::clock_slew_pin_caps($key)]} {
      set caps [lmap port [get_lib_pins -quiet */$key] { get_property $port capacitance }]
      if {$caps eq {}} {
        error "clock slew: no library pin for $key"
      }
      set ::clock_slew_pin_caps($key) [tcl::mathfunc::max {*}$caps]
    }
    set total [expr {$total + $::clock_slew_pin_caps($key)}]
  }
  return $total
}

# Cut a list of {iterm x y} points into a number of groups of near places
# Each cut goes across the longer side of the points' box, and each side gets loads in proportion
# to the groups that it is cut into further.
proc cut_points {points groups} {
  if {$groups <= 1 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set first [expr {$groups / 2}]
  set middle [expr {max(1, min([llength $points] - 1, round([llength $points] * double($first) / $groups)))}]
  return [concat [cut_points [lrange $points 0 [expr {$middle - 1}]] $first] \
            [cut_points [lrange $points $middle end] [expr {$groups - $first}]]]
}

# Put each of a number of groups of a clock net's loads behind a buffer at the group's centre
proc group_clock_net {loads groups master name} {
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[pin_centre $iterm]]
  }
  set index 0
  foreach group [cut_points $points $groups] {
    set pins [lmap point $group { sta::find_pin "[[[lindex $point 0] getInst] getName]/[[[lindex $point 0] getMTerm] getName]" }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
    insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] -buffer_name ${name}_$index \
      -net_name ${name}_$index
    [[lindex $group 0 0] getNet] setSigType CLOCK
    incr index
  }
}

# Bring the clock pins within the slew target
# The tree builder sizes its buffers against the library's limit of 320 ps, far above the 45 ps
# that the clock pins must meet at SS. A net whose driver is itself slow gets a larger driver, up
# to a BUFx16f. A net whose slew builds up along the wire, or whose driver is a clock gate, is split
# in two, each half behind a buffer at its centre, and one whose loads sit together gets a buffer on
# the way to them. The target leaves 5 ps for the routed wires.
# Nets that a port drives are left alone, since any change to them here stopped the parasitics
# estimate (EST-0104). One pass is made, because the slews read back in the same session after the
# insertions came out far too high (up to 90 ps on nets that a fresh session timed at 10 ps), and
# further passes only stacked buffers on the tree.
# With a group load (fF), as on the global routes, the ladder goes on to BUFx24, whose input
# capacitance equals that of a BUFx12f or BUFx16f in the kit's libraries, and a net whose loads'
# pins add up to more than the group load is cut into as many groups of near loads as that load
# needs, each behind a BUFx16f, in place of halves. At SS the kit's table gives a BUFx12f 54 ps into
# 46 fF, eight ICGx8DC clock pins, and a BUFx16f 26 ps into 23 fF.
# Returns the number of nets that were over the target.
proc repair_clock_slew {target prefix {group_load 0.0}} {
  if {$group_load > 0.0} {
    set ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set group_master BUFx16f_ASAP7_75t_L
  } else {
    set ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  }
  set split_master BUFx12f_ASAP7_75t_L
  set over [clock_nets_over $target]

  # Sort the nets into those to cut into groups, to upsize, and to split or buffer
  set grouped {}
  set upsize {}
  set rebuffer {}
  foreach entry $over {
    lassign $entry net driver loads worst
    if {$driver eq ""} {
      continue
    }
    if {$group_load > 0.0 && [llength $loads] > 1} {
      set groups [expr {int(ceil([pin_load $loads] / $group_load))}]
      if {$groups > 1} {
        lappend grouped [list $loads $groups]
        continue
      }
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
    [lindex $pair 0] swapMaster [[ord::get_db] findMaster [lindex $pair 1]]
  }
  estimate_parasitics -placement
  set splits 0
  foreach entry $grouped {
    lassign $entry loads groups
    group_clock_net $loads $groups $group_master ${prefix}_$splits
    incr splits
  }
  foreach entry $rebuffer {
    lassign $entry net driver loads worst
    if {[llength $loads] > 1 && [pin_spread $loads] > 10.0} {
      split_clock_net $net $loads $split_master ${prefix}_$splits
    } else {
      repeat_clock_net $net $driver $loads $split_master ${prefix}_$splits
    }
    incr splits
  }
  estimate_parasitics -placement
  puts "Clock slew repair: [llength $over] nets over $target ps, [llength $grouped] cut into groups of up to\
    $group_load fF, [llength $upsize] drivers upsized, [llength $rebuffer] nets split or buffered"
  return [llength $over]
}

# Print the number of clock pins over a slew and the worst of them, on the parasitics in place
proc report_clock_slew {label limit} {
  set count 0
  set worst 0.0
  set worst_pin none
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [sta::find_pin $name] slew_max]
      if {$slew > $limit} {
        incr count
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  puts [format "clock slew: %s: %d clock pins over %.1f ps, worst %.1f ps at %s" $label $count $limit $worst $worst_pin]
}
