# Constraint modes in one session

# Take the settings of the calling session
# A routed session names its extracted SPEF for each scene in ::shift_hold_spefs and the nets
# edited since in the proc ::shift_hold_edited_nets. Any other session is estimated by placement,
# or as ::shift_hold_estimate says (placement or global_routing).
set shift_sdc $::env(SHIFT_SDC)
set functional_sdc $::env(FUNCTIONAL_SDC)
set ::shift_hold_work [file join $::env(OBJECTS_DIR) shift_hold]
file mkdir $::shift_hold_work
if {![info exists ::shift_hold_estimate]} {
  set ::shift_hold_estimate placement
}

# Time both corners with the slow role's derate, as the functional repair does
set ::env(SIGNOFF_ROLE) slow

# Save the parasitics of every scene, each in a SPEF of its own
proc save_parasitics {} {
  if {[info exists ::shift_hold_spefs]} {
    return $::shift_hold_spefs
  }
  set stem [file join $::shift_hold_work parasitics]
  estimate_parasitics -$::shift_hold_estimate -spef_file $stem.spef
  set files {}
  foreach scene [get_scenes *] {
    set file ${stem}_$scene.spef
    if {![file exists $file]} {
      error "shift_hold: no parasitics were written for scene $scene"
    }
    dict set files $scene $file
  }
  return $files
}

# Estimate the parasitics again once the constraints are in
# A routed session keeps its extracted nets, and only the edited ones are estimated. The timer is
# not told of a single-net estimate, so every delay is computed again after them.
proc estimate_again {} {
  if {[info exists ::shift_hold_spefs]} {
    set count 0
    foreach net [::shift_hold_edited_nets] {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
      incr count
    }
    sta::delays_invalid
    puts "shift_hold: $count edited nets estimated over the extracted parasitics"
  } else {
    estimate_parasitics -$::shift_hold_estimate
  }
}

# Hold a case value unless the port is one to leave free
proc case_analysis_except_free {value objects} {
  set kept {}
  foreach object $objects {
    if {[get_full_name $object] ni $::shift_hold_free} {
      lappend kept $object
    }
  }
  if {[llength $kept]} {
    shift_hold_case_analysis $value $kept
  }
}

# Replace the session's constraints with those of one SDC, leaving the ports in free unheld
# The session holds one mode at a time. OpenSTA's modes need their scenes made before any SDC or
# parasitics, and the first new mode deletes the default one that the flow's corners are bound to,
# so the constraints are cleared and read again instead. The SDC measures the tree for the port
# budgets as it is read, so the parasitics are read back ahead of it.
proc use_constraints {sdc {free {}}} {
  set files [save_parasitics]
  sta::clear_sta
  if {[llength [all_clocks]]} {
    error "shift_hold: clocks are left after clearing the constraints"
  }
  dict for {scene file} $files {
    read_spef -corner $scene $file
  }

  # Empty the SDC helper's record of input delays with a reference pin
  # The helper refuses a second such delay on a port, since OpenSTA crashes once one is replaced.
  # Clearing the session deleted them all, so its record must start empty again.
  if {![info exists ::clock_arrival::referenced]} {
    error "shift_hold: the SDC helper keeps no record of input delays, so the clear cannot be squared with it"
  }
  set ::clock_arrival::referenced {}

  set ::clock_tree_built 1
  set ::shift_hold_free $free
  rename ::set_case_analysis ::shift_hold_case_analysis
  interp alias {} ::set_case_analysis {} case_analysis_except_free
  try {
    read_sdc $sdc
  } finally {
    interp alias {} ::set_case_analysis {}
    rename ::shift_hold_case_analysis ::set_case_analysis
  }
  estimate_again
}

# Return the constraints as OpenSTA holds them
proc constraint_text {name} {
  set file [file join $::shift_hold_work $name.sdc]
  write_sdc -no_timestamp -digits 4 $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Return the worst slack and total negative slack of each scene and check, in ps
proc timing_summary {} {
  set found {}
  foreach scene [get_scenes *] {
    foreach side {max min} {
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      dict set found $scene $side [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
    }
  }
  return $found
}

proc print_summary {label summary} {
  dict for {scene sides} $summary {
    lassign [dict get $sides max] setup setup_total
    lassign [dict get $sides min] hold hold_total
    puts [format "shift_hold: %-22s %-5s setup %9.1f ps (TNS %10.1f), hold %7.1f ps (TNS %9.1f)" $label $scene \
      $setup $setup_total $hold $hold_total]
  }
}

# List the hold misses of each scene with their startpoints
proc print_hold_misses {label} {
  foreach scene [get_scenes *] {
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack]
    puts "shift_hold: $label, $scene: [llength $ends] hold endpoints below 0 ps"
    foreach end [lrange $ends 0 19] {
      puts [format "shift_hold:   %7.1f ps  %s from %s" [sta::time_sta_ui [$end slack]] \
        [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
    }
  }
}

# Count registers whose clock pin sees no rising edge
proc print_unclocked {label} {
  set registers [all_registers -clock_pins]
  set unclocked 0
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
    }
  }
  puts "shift_hold: $label: $unclocked of [llength $registers] register clock pins see no rising clock edge"
}

# Return the signal nets whose driver has less setup slack than a limit
proc setup_critical_nets {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
      }
    }
    if {$driver ne "" && [get_property [sta::find_pin $driver] slack_max] < $limit} {
      lappend found $net
    }
  }
  return $found
}

# Report whether one summary is worse than another anywhere, with the scenes and checks
proc worse_than {after before tolerance} {
  set worse {}
  dict for {scene sides} $after {
    foreach side {max min} {
      set now [lindex [dict get $sides $side] 0]
      set was [lindex [dict get $before $scene $side] 0]
      if {$now < $was - $tolerance && $now < 0} {
        lappend worse [format "%s %s %.1f -> %.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] $was $now]
      }
    }
  }
  return $worse
}
