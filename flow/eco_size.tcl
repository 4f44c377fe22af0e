# Post-route slew sizing, one corner and one mode a session

# The session reads the routed database with its extracted wires and applies the swaps already
# chosen (ECO_SWAPS: instance, old master, new master and kind on each line). At the slow corner it
# then chooses more: the driver of each data pin whose slew is over ECO_SLEW_TARGET goes to the next
# faster threshold voltage of the same cell (R, then L, then SL). The flavors of a cell share their
# layout but for the implant layers, so the routed wires stay as they are. A driver already at the
# fastest flavor goes one size up in its family instead, which needs a legal place and new wires
# for its nets. The driver of each clock pin whose slew is over ECO_CLOCK_SLEW_TARGET goes one size
# up in its family at the same threshold voltage, so that the tree's cells keep one flavor and their
# delays track from corner to corner, and only at the largest size to a faster flavor. At the fast
# corner the session checks hold through every swapped data cell, and reports the whole design's
# hold once a clock cell was swapped, since that moves the clock of every register below it.
# Each corner and mode is timed in a session of its own, as sign-off does, so that the SDC's
# derates follow the corner.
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

# Leave scan_en free in shift mode
# The kit's clock gates pass no clock edge with SE held at 1, so with the SDC's case value every
# register behind a gate would go unclocked and its shift hold untimed. Free, scan_en clocks every
# register and times both SI and D, and the port budgets count from the mean of all registers, as
# in sign-off.
if {$::env(ECO_MODE) eq "shift"} {
  rename set_case_analysis held_case_analysis
  proc set_case_analysis {value objects} {
    set kept [lsearch -all -inline -not -exact [lmap object $objects { get_full_name $object }] scan_en]
    if {[llength $kept]} {
      held_case_analysis $value [get_ports $kept]
    }
  }
}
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

# Return the next larger master of the same family and flavor, or an empty string
# BUFx6f ranks between BUFx6 and BUFx8.
proc larger_size {master} {
  set name [$master getName]
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> head size fast tail]} {
    return ""
  }
  set rank [expr {$size + ($fast eq "f" ? 0.5 : 0.0)}]
  set best ""
  set best_rank 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $other_name -> other_head other_size other_fast other_tail]} {
        continue
      }
      if {$other_head ne $head || $other_tail ne $tail || [barred $other_name]} {
        continue
      }
      set other_rank [expr {$other_size + ($other_fast eq "f" ? 0.5 : 0.0)}]
      if {$other_rank > $rank && $other_rank < $best_rank} {
        set best $other_name
        set best_rank $other_rank
      }
    }
  }
  return $best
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

# Print the worst hold of the design with its path, and the endpoints that miss
proc report_hold {label when} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 \
    -endpoint_path_count 1]]
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [$path pin]]
  puts [format "eco: %s: hold %.1f ps %s, %d endpoints below 0 ps, worst from %s to %s" $label $worst $when \
    $misses $from $to]
}

report_hold $label "before the swaps"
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
      if {$net_kind eq "data"} {
        set kind vt
        set new [faster_flavor $master]
        if {$new eq ""} {
          set kind size
          set new [larger_size $master]
        }
      } else {
        set kind size
        set new [larger_size $master]
        if {$new eq ""} {
          set kind vt
          set new [faster_flavor $master]
        }
      }
      if {$new eq ""} {
        puts [format "eco:   %.1f ps at %s, driver %s (%s) has no faster flavor or larger size" $slew $pin $name \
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
  report_hold $label "after the swaps"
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
  # A swapped clock driver moves the clock of every register below it, so the hold of the whole
  # design is left to the hold stage that follows the slew rounds (flow/eco_hold.tcl), which repairs
  # it at both corners in both modes after the last clock edit and fails if any miss is left.
  if {$clock_swaps && $worst < 0} {
    puts [format "eco: %s: hold %.1f ps after %d clock drivers were swapped, left to the hold stage" \
      $label $worst $clock_swaps]
  }
}
