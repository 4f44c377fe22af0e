# Post-route hold ECO, after the last clock edit

# The slew rounds can swap clock drivers, and the routed clock wires move the registers' clock
# arrivals away from the global route's estimate, on which the last hold repair ran. In main run
# 13 the routed database read -22.4 ps of functional hold at FF, 158 endpoints, where the
# global-route stage had ended at +5.0 ps. This stage:
#   1. extracts ECO_INPUT in a session of its own (flow/eco_extract.tcl);
#   2. times both corners on that extraction and repairs shift-mode hold with scan_en free, then
#      functional hold where it still misses (flow/shift_hold.tcl), with the 5 ps margin of the
#      earlier stages, inside an incremental global route; the edited nets are estimated over the
#      extraction;
#   3. legalizes the new cells with every other cell locked, guides their nets again and routes
#      them in a session of its own (flow/eco_route.tcl), which refills;
#   4. extracts the result and reads hold at SS and FF in both modes, each in a session of its
#      own (flow/eco_hold_check.tcl), and fails if any endpoint misses.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_drc.tcl
set start [clock seconds]
set work [file join $::env(OBJECTS_DIR) eco_hold]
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
    if {[string match "eco:*" $line] || [string match "extract:*" $line] || [string match "shift_hold:*" $line]} {
      puts $line
    }
  }
}

# Read hold on an extracted database at both corners in both modes
proc check_hold {odb stem} {
  set spef [file join $::work $stem.spef]
  session $::env(FLOW_DIR)/eco_extract.tcl [file join $::work ${stem}_extract.log] EXTRACT_ODB $odb EXTRACT_SPEF $spef
  foreach corner {slow fast} {
    foreach {mode sdc} [list func $::env(FUNCTIONAL_SDC) shift $::env(SHIFT_SDC)] {
      session $::env(FLOW_DIR)/eco_hold_check.tcl [file join $::work ${stem}_${corner}_$mode.log] ECO_CORNER $corner \
        ECO_MODE $mode ECO_SDC $sdc ECO_SPEF $spef ECO_CHECK_ODB $odb ECO_HOLD_LABEL $stem
    }
  }
  return $spef
}

# Extract the input and read its hold; a miss is the repair's work, so none fails here
set ::env(ECO_HOLD_REQUIRED) 0
set spef [check_hold $::env(ECO_INPUT) before]

# Time both corners on the extraction
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::shift_hold_spefs {}
foreach scene [get_scenes *] {
  dict set ::shift_hold_spefs $scene $spef
}

# The nets of the cells that the repair adds, which the extraction does not hold
set ::hold_original {}
foreach inst [$block getInsts] {
  dict set ::hold_original [$inst getName] 1
}
proc new_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::hold_original [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc ::shift_hold_edited_nets {} {
  set nets {}
  foreach inst [new_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Give the port budget helper an empty record of reference-pin delays, which the mode switch expects
namespace eval ::clock_arrival {
  variable referenced {}
}

# Repair inside an incremental global route, with the fillers out, as in the slew ECO
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
set ::env(HOLD_SLACK_MARGIN) 5
global_route -start_incremental
source $::env(FLOW_DIR)/shift_hold.tcl
set added [new_instances]
puts "eco: [llength $added] cells added by the hold repair"
if {![llength $added]} {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  puts "eco: no hold repair was needed, the input is written unchanged"
} else {
  # Legalize the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [dict get $original $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      error "eco: legalizing moved $name, which the hold repair did not add"
    }
  }

  # Guide the nets of the new cells again
  # On main run 13's routed database the repair left no wire on any of the 790 nets of its 395
  # cells, the nets that it split included; any wire left is destroyed here, so that no net keeps
  # a wire to a pin that it no longer reaches.
  set destroyed 0
  foreach net [::shift_hold_edited_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  puts "eco: $destroyed wires destroyed and guided again"

  # Refuse to route beside another detailed router or with less than 30 GB free
  set channel [open /proc/meminfo]
  regexp {MemAvailable:\s+(\d+)} [read $channel] -> available
  close $channel
  if {$available < 30 * 1024 * 1024} {
    error "eco: only [expr {$available / 1048576}] GB free, the detailed router needs 30 GB"
  }
  # The flow's route and the ECOs' route sessions each count, whichever stage started them
  if {![catch {exec pgrep -f {detail_route.tcl|eco_route.tcl|eco_v1.tcl}}]} {
    error "eco: another detailed router is running"
  }

  # Route in a session of its own, again where the router finds a pin without an access point
  set unrouted [file join $work unrouted.odb]
  write_db $unrouted
  set added_file [file join $work added.txt]
  set channel [open $added_file w]
  foreach inst $added {
    puts $channel [$inst getName]
  }
  close $channel
  set pins_file [file join $work access_pins.txt]
  close [open $pins_file w]
  set pins {}
  for {set attempt 1} {1} {incr attempt} {
    set log [file join $work route_$attempt.log]
    if {![catch {session $::env(FLOW_DIR)/eco_route.tcl $log ECO_ROUTE_INPUT $unrouted ECO_RESIZED $added_file \
                   ECO_ACCESS_PINS $pins_file} message]} {
      break
    }
    set found {}
    foreach line [split [exec cat $log] \n] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend found $pin
      }
    }
    if {![llength $found] || $attempt > 3} {
      error "eco: the route failed in attempt $attempt: $message"
    }
    foreach pin $found {
      if {$pin in $pins} {
        error "eco: the router again found no access point for $pin"
      }
      lappend pins $pin
      puts "eco: attempt $attempt: no access point for $pin, its net is routed anew"
    }
    set channel [open $pins_file w]
    puts $channel [join $pins \n]
    close $channel
  }
  puts "eco: routed in attempt $attempt"
}

# Read hold on the routed result, and fail if any endpoint misses at SS or FF in either mode
set ::env(ECO_HOLD_REQUIRED) 1
check_hold $::env(ECO_OUTPUT) after
puts "eco: done in [expr {([clock seconds] - $start) / 60}] min"
