# Second post-route slew round, by threshold voltage alone, one corner and one mode a session

# The first round (flow/eco_size.tcl) resizes clock drivers, and the legalizer and the router then
# move them and route their nets anew, so their slews on the routed layout differ from the estimate
# that chose them. This session reads the ECO's routed database with its own extraction and the
# swaps already chosen (ECO_SWAPS), and at the slow corner takes the driver of each data pin over
# ECO_SLEW_TARGET, and the buffer or inverter that drives each clock pin over ECO_CLOCK_SLEW_TARGET,
# to its next faster threshold voltage. The flavors of a cell share their layout, so no cell moves
# and no wire changes. Clock gates keep their flavor, since a faster gate moves its enable checks
# too. At the fast corner the session checks hold through every swapped data cell, and the whole
# design's hold once a clock driver was swapped.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(ECO_CORNER)
switch $corner {
  slow {
    set libraries $::env(SLOW_LIB_FILES)
  }
  fast {
    set libraries $::env(FAST_LIB_FILES)
  }
  default {
    error "eco: unknown corner $corner"
  }
}
set ::env(SIGNOFF_ROLE) $corner
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ECO_INPUT)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set label "$::env(ECO_MODE) mode at the $corner corner"

# Read the swaps chosen so far
# A line that does not hold four fields stops the session, so that no swap is lost.
set swaps {}
set channel [open $::env(ECO_SWAPS)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4} {
    error "eco: cannot read the swap line '$line'"
  }
  lassign $line name old new kind
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "eco: swap line '$line' does not match the database"
  }
  $inst swapMaster [$db findMaster $new]
  dict set swaps $name [list $old $new $kind]
}
close $channel
puts "eco: $label, [dict size $swaps] swaps read"

# Return whether a master is barred by DONT_USE_CELLS
proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Return whether two masters have the same outline, pins and pin shapes
proc same_layout {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  set shapes {}
  foreach master [list $first $second] {
    set pins {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list [$mterm getName] [lsort $boxes]]
    }
    lappend shapes [lsort -index 0 $pins]
  }
  return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
}

# Return the next faster flavor of a master with the same layout, or an empty string
proc faster_flavor {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> cell flavor]} {
    return ""
  }
  set ladder {R L SL}
  foreach other [lrange $ladder [expr {[lsearch $ladder $flavor] + 1}] end] {
    set candidate [[ord::get_db] findMaster ${cell}_ASAP7_75t_$other]
    if {$candidate ne "NULL" && ![barred [$candidate getName]] && [same_layout $master $candidate]} {
      return [$candidate getName]
    }
  }
  return ""
}

# Return the data pins over a slew, worst first, as {slew pin driver} triples
# The driver is an odb instance, or empty for a port. A pin on a clock net is left to the clock
# checks.
proc data_pins_over {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach name $loads {
      set slew [get_property [sta::find_pin $name] slew_max]
      if {$slew > $limit} {
        lappend over [list $slew $name $driver]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# Return the clock pins over a slew, worst first, as {slew pin driver} triples
# Every load pin of a clock net counts, clock gates' and buffers' inputs as well as registers'.
proc clock_pins_over {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach name $loads {
      set slew [get_property [sta::find_pin $name] slew_max]
      if {$slew > $limit} {
        lappend over [list $slew $name $driver]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# Print the pins over a target before or after the swaps
proc report_over {label what over target when} {
  puts [format "eco: %s: %d %s pins over %.1f ps %s, worst %s" $label [llength $over] $what $target $when \
    [expr {[llength $over] ? [format "%.1f ps at %s" {*}[lrange [lindex $over 0] 0 1]] : "none"}]]
}

if {$corner eq "slow"} {
  set target $::env(ECO_SLEW_TARGET)
  set clock_target $::env(ECO_CLOCK_SLEW_TARGET)
  report_over $label data [data_pins_over $target] $target "before the round"
  report_over $label clock [clock_pins_over $clock_target] $clock_target "before the round"

  # One step for each driver a round, so that each step is timed before the next
  for {set round 1} {$round <= 4} {incr round} {
    set chosen {}
    set entries {}
    foreach entry [data_pins_over $target] {
      lappend entries [list data {*}$entry]
    }
    foreach entry [clock_pins_over $clock_target] {
      lappend entries [list clock {*}$entry]
    }
    foreach entry $entries {
      lassign $entry net_kind slew pin inst
      if {$inst eq ""} {
        puts [format "eco:   %.1f ps at %s, driven by a port, not changed" $slew $pin]
        continue
      }
      set name [$inst getName]
      if {[dict exists $chosen $name]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        puts [format "eco:   %.1f ps at %s, driven by %s (%s), not changed" $slew $pin $name [$master getName]]
        dict set chosen $name {}
        continue
      }
      set kind vt
      if {$net_kind eq "clock" && ![regexp {^(BUF|INV)} [$master getName]]} {
        puts [format "eco:   %.1f ps at %s, driven by %s (%s), a clock gate, not changed" $slew $pin $name \
          [$master getName]]
        dict set chosen $name {}
        continue
      }
      set new [faster_flavor $master]
      if {$new eq ""} {
        puts [format "eco:   %.1f ps at %s, driver %s (%s) has no faster flavor" $slew $pin $name \
          [$master getName]]
        dict set chosen $name {}
        continue
      }
      puts [format "eco:   %.1f ps at %s, driver %s %s -> %s (%s)" $slew $pin $name [$master getName] $new $kind]
      dict set chosen $name [list [$master getName] $new $kind]
    }
    set changed 0
    dict for {name entry} $chosen {
      if {$entry eq {}} {
        continue
      }
      lassign $entry old new kind
      [$block findInst $name] swapMaster [$db findMaster $new]
      if {[dict exists $swaps $name]} {
        # A second step keeps the original master and counts as a size step if either step was
        lassign [dict get $swaps $name] first_old first_new first_kind
        dict set swaps $name [list $first_old $new [expr {"size" in [list $first_kind $kind] ? "size" : "vt"}]]
      } else {
        dict set swaps $name [list $old $new $kind]
      }
      incr changed
    }
    puts "eco: $label, round $round: $changed drivers changed"
    if {$changed == 0} {
      break
    }
  }

  # Report what is left and write the swaps
  report_over $label data [data_pins_over $target] $target "after the swaps"
  report_over $label clock [clock_pins_over $clock_target] $clock_target "after the swaps"
  set channel [open $::env(ECO_SWAPS) w]
  dict for {name entry} $swaps {
    puts $channel [list $name {*}$entry]
  }
  close $channel
  puts [format "eco: %s: setup %.1f ps" $label [sta::time_sta_ui [sta::worst_slack_cmd max]]]
} else {
  # Hold through each swapped cell, and the worst hold of the design
  set worst_swapped 1e9
  set clock_swaps 0
  dict for {name entry} $swaps {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr clock_swaps
        puts [format "eco:   %s %s: clock driver" $name [lindex $entry 1]]
        continue
      }
      set slack [get_property [sta::find_pin "$name/[[$iterm getMTerm] getName]"] slack_min]
      if {$slack ne "" && $slack < $worst_swapped} {
        set worst_swapped $slack
      }
      puts [format "eco:   %s %s: hold slack %s ps through it" $name [lindex $entry 1] \
        [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
    }
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: %s: hold %.1f ps, %.1f ps through the swapped cells" $label $worst $worst_swapped]
  if {$worst_swapped < 0} {
    error "eco: a swapped cell misses hold in the $label"
  }
  # The hold stage that follows (flow/eco_hold.tcl) repairs the whole design's hold after this last
  # clock edit and fails if any miss is left.
  if {$clock_swaps && $worst < 0} {
    puts [format "eco: %s: hold %.1f ps after %d clock drivers were swapped, left to the hold stage" \
      $label $worst $clock_swaps]
  }
}
