# Post-route slew ECO

# Bring the data and clock pins whose routed slew is over their targets back under them by swapping
# their drivers, on the routed database:
#   1. extract the routed database in a session of its own (flow/eco_extract.tcl);
#   2. choose the swaps at the slow corner, in the functional and then the shift mode, each in a
#      session of its own (flow/eco_size.tcl): for a data pin's driver a faster threshold voltage
#      first, which keeps every wire, and one size up where the driver is already at the fastest;
#      for a clock pin's driver one size up at the same threshold voltage;
#   3. check hold through every swapped data cell at the fast corner in both modes; the hold stage
#      after the slew rounds (flow/eco_hold.tcl) repairs the whole design's hold;
#   4. apply the swaps here. Only when a cell changed size does the stage legalize it, with every
#      other cell locked, route the nets on it again, and refill.
# The routed slew of a long net can be a third above the global route's estimate (main run 7:
# 72.4 ps routed against 52.6 ps estimated on a 50 um net), so some pins pass the flow's repairs
# and miss the limit only once routed.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_drc.tcl
set start [clock seconds]
set work [file join $::env(OBJECTS_DIR) eco]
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

# Extract the routed database
set spef [file join $work routed.spef]
session $::env(FLOW_DIR)/eco_extract.tcl [file join $work extract.log] EXTRACT_ODB $::env(ECO_INPUT) \
  EXTRACT_SPEF $spef

# Choose the swaps at the slow corner, then check hold at the fast one
set swaps [file join $work swaps.tsv]
close [open $swaps w]
set modes [list func $::env(FUNCTIONAL_SDC) shift $::env(SHIFT_SDC)]
foreach corner {slow fast} {
  foreach {mode sdc} $modes {
    session $::env(FLOW_DIR)/eco_size.tcl [file join $work size_${corner}_$mode.log] ECO_CORNER $corner \
      ECO_MODE $mode ECO_SDC $sdc ECO_SPEF $spef ECO_SWAPS $swaps
  }
}

# Apply the swaps
read_db $::env(ECO_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set resized {}
set count 0
set channel [open $swaps]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name old new kind
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "eco: swap line '$line' does not match the database"
  }
  $inst swapMaster [$db findMaster $new]
  incr count
  if {$kind eq "size"} {
    dict set resized $name $inst
  }
  puts "eco: $name $old -> $new ($kind)"
}
close $channel
puts "eco: $count cells swapped, [dict size $resized] of them to a larger size"

if {[dict size $resized]} {
  # Legalize the resized cells alone
  # Every other placed cell is locked, so that no routed pin moves. The fillers are taken out
  # first, since a larger cell needs the space of a filler beside it, and they stay out until
  # the route is done, as in the flow's own route: the decap fillers carry M1 shapes, which added
  # 42 M1 spacing violations to the router's first pass in a trial on main run 7.
  set original {}
  foreach inst [$block getInsts] {
    dict set original [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  # A clock driver may stand fixed where the tree builder left it; a resized cell must be free to move
  dict for {name inst} $resized {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      puts "eco: $name was [$inst getPlacementStatus], freed to legalize"
      $inst setPlacementStatus PLACED
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [dict get $original $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  foreach name $moved {
    if {![dict exists $resized $name]} {
      error "eco: legalizing moved $name, which was not resized"
    }
  }
  puts "eco: [llength $moved] resized cells moved in legalizing"

  # Route the nets of the resized cells again
  # Their wires are destroyed inside an incremental global route, which guides them anew; the
  # detailed router keeps the wires of every other net.
  global_route -start_incremental
  set destroyed 0
  dict for {name inst} $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  global_route -end_incremental
  puts "eco: $destroyed wires destroyed and guided again"

  # Refuse to route beside another detailed router or with less than 30 GB free
  # The router's first pass covers the whole die however small the edit, and took 31 GB and
  # 25 min at 8 threads on this block.
  set channel [open /proc/meminfo]
  regexp {MemAvailable:\s+(\d+)} [read $channel] -> available
  close $channel
  if {$available < 30 * 1024 * 1024} {
    error "eco: only [expr {$available / 1048576}] GB free, the detailed router needs 30 GB"
  }
  if {![catch {exec pgrep -f detail_route.tcl}]} {
    error "eco: another detailed router is running"
  }

  # Route in a session of its own, again where the router finds a pin without an access point
  # The database with the resized cells' nets guided and unrouted is written for flow/eco_route.tcl.
  # On a routed database the router can stop partway with DRT-1231, a pin without an access point,
  # on a net that the ECO did not touch (main run 11, an SI pin two rows from a resized clock
  # buffer). The stage then names that pin to a new session, which destroys the wires of its net
  # inside an incremental global route, and routes again from the same database, up to three times.
  set unrouted [file join $work unrouted.odb]
  write_db $unrouted
  set resized_file [file join $work resized.txt]
  set channel [open $resized_file w]
  puts $channel [join [dict keys $resized] \n]
  close $channel
  set pins_file [file join $work access_pins.txt]
  close [open $pins_file w]
  set pins {}
  for {set attempt 1} {1} {incr attempt} {
    set log [file join $work route_$attempt.log]
    if {![catch {session $::env(FLOW_DIR)/eco_route.tcl $log ECO_ROUTE_INPUT $unrouted ECO_RESIZED $resized_file \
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
} else {
  write_db $::env(ECO_OUTPUT)
}
puts "eco: done in [expr {([clock seconds] - $start) / 60}] min"
