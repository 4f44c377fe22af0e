# V1 corner ECO

# The router's tech LEF has only SPACING 0.018 on V1, while the kit's rule V1.S.2 asks 23 nm
# corner to corner, so the router can drop a VIA12 20.6 nm from the V1 cut inside an ICGx8DC
# clock pin. Each such via is routed again with a V1 obstruction over its place for the length
# of the route.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_drc.tcl
source $::env(FLOW_DIR)/v1_scan.tcl
set start [clock seconds]
set limit 23
set grow_nm 4
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grow [expr {round($grow_nm * $dbu / 1000.0)}]
puts "eco: V1 corner ECO on [file tail $::env(ECO_INPUT)]"

# Return a net's wire length in microns, along the segments' centre lines
proc wire_length {net} {
  set length 0
  if {[$net getWire] eq "NULL"} {
    return 0.0
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        incr length [expr {abs([$shape getDX] - [$shape getDY])}]
      }
    }
  }
  return [to_microns $length]
}

# Return a net's wire shapes as {layer x0 y0 x1 y1}, via layers included
proc wire_shapes {net} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$item cget -point]
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$point x] + [$box xMin]}] \
          [expr {[$point y] + [$box yMin]}] [expr {[$point x] + [$box xMax]}] [expr {[$point y] + [$box yMax]}]]
      }
    }
  }
  return $shapes
}

# Return the pins of a net that none of its wire shapes overlaps
proc pins_not_reached {net} {
  set shapes [wire_shapes $net]
  set missed {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] ox oy
    set reached 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        lassign [v1_place_box [$inst getOrient] $ox $oy $box] px0 py0 px1 py1
        foreach shape $shapes {
          lassign $shape slayer sx0 sy0 sx1 sy1
          if {$slayer eq $layer && $sx1 > $px0 && $sx0 < $px1 && $sy1 > $py0 && $sy0 < $py1} {
            set reached 1
            break
          }
        }
        if {$reached} {
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      lappend missed "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $missed
}

# Scan the routed database
set pairs [v1_corner_pairs $limit]
foreach pair $pairs {
  puts "eco: pair: [v1_pair_text $pair]"
}
if {![llength $pairs]} {
  write_db $::env(ECO_OUTPUT)
  puts "eco: no V1 corner pairs, [file tail $::env(ECO_OUTPUT)] written unchanged"
  exit
}

# Choose the routed cut of each pair
# Only a via of a net's wire can be moved; a pair of power or cell cuts stops the stage.
set nets {}
set cuts {}
foreach pair $pairs {
  set cut ""
  foreach key {first second} {
    if {[lindex [dict get $pair $key] 4] eq "route"} {
      set cut [dict get $pair $key]
      break
    }
  }
  if {$cut eq ""} {
    error "eco: pair without a routed cut, which routing cannot move: [v1_pair_text $pair]"
  }
  set net [$block findNet [lindex $cut 5]]
  dict set nets [$net getName] $net
  lappend cuts $cut
}

# Record the wire lengths of every net
set lengths {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set lengths [$net getName] [wire_length $net]
  }
}

# Take out the fillers until the route is done
# The decap fillers carry M1 shapes that the flow's own route never saw (flow/eco.tcl).
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
puts "eco: $fillers fillers taken out"

# Destroy the wires and guide the nets again
global_route -start_incremental
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
  puts "eco: wires of $name destroyed and guided again"
}
global_route -end_incremental

# Block the offending cut positions
# The router keeps its V1 spacing of 18 nm to an obstruction, so a new cut cannot land next to
# the old one either. The CLK pin of ICGx8DC has an M2 shape as well as M1, so the pin stays open.
set obstructions {}
foreach cut $cuts {
  lassign $cut x0 y0 x1 y1
  set obstruction [odb::dbObstruction_create $block [$tech findLayer V1] [expr {$x0 - $grow}] \
    [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  lappend obstructions $obstruction
  puts [format "eco: V1 obstruction at (%.3f %.3f) - (%.3f %.3f)" [to_microns [expr {$x0 - $grow}]] \
    [to_microns [expr {$y0 - $grow}]] [to_microns [expr {$x1 + $grow}]] [to_microns [expr {$y1 + $grow}]]]
}

# Refuse to route beside another detailed router or with less than 30 GB free
set channel [open /proc/meminfo]
regexp {MemAvailable:\s+(\d+)} [read $channel] -> available
close $channel
if {$available < 30 * 1024 * 1024} {
  error "eco: only [expr {$available / 1048576}] GB free, the detailed router needs 30 GB"
}
if {![catch {exec pgrep -f {detail_route.tcl|eco_route.tcl}}]} {
  error "eco: another detailed router is running"
}

# Route to the router's end
set drc_report [file join $::env(REPORTS_DIR) v1_eco_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Check the violations on and beside the rerouted nets
set edited {}
set regions {}
dict for {name net} $nets {
  dict set edited [string map {\\ {}} $name] 1
  set box [$net getTermBBox]
  lappend regions [list [expr {[to_microns [$box xMin]] - 1}] [expr {[to_microns [$box yMin]] - 1}] \
    [expr {[to_microns [$box xMax]] + 1}] [expr {[to_microns [$box yMax]] + 1}]]
}
lassign [router_violations $drc_report $edited $regions] violations touching kinds
dict for {name count} $kinds {
  puts "eco: router report: $count $name"
}
puts "eco: $violations router violations after the route, $touching on or beside the [dict size $edited] rerouted nets"
if {$touching} {
  error "eco: $touching router violations on or beside rerouted nets, see $drc_report"
}

# Check that the rerouted nets reach every pin
dict for {name net} $nets {
  set missed [pins_not_reached $net]
  if {[llength $missed]} {
    error "eco: the wires of $name miss [join $missed {, }]"
  }
  puts "eco: $name reaches its [llength [$net getITerms]] pins"
}

# Delete the obstructions
set count [llength [$block getObstructions]]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
if {[llength [$block getObstructions]] != $count - [llength $obstructions]} {
  error "eco: the V1 obstructions were not all deleted"
}
puts "eco: [llength $obstructions] V1 obstructions deleted, [llength [$block getObstructions]] others kept"

# Check antennas
if {[check_antennas -report_file [file join $::env(REPORTS_DIR) v1_eco_antennas.log]]} {
  error "eco: antenna violations after the route"
}

# Fill, as the flow's own fill step does after its route
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set refilled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr refilled
  }
}
puts "eco: $refilled fillers placed, $fillers before"

# Scan again
set left [v1_corner_pairs $limit]
foreach pair $left {
  puts "eco: pair left: [v1_pair_text $pair]"
}
if {[llength $left]} {
  error "eco: [llength $left] V1 corner pairs under $limit nm left after the route"
}

# Compare the wire lengths
# A net outside the ECO whose length changed was repaired by the router; it is listed, not an error.
dict for {name net} $nets {
  set before [dict get $lengths $name]
  set after [wire_length $net]
  puts [format "eco: %s wire %.3f um before, %.3f um after (%+.1f%%)" $name $before $after \
    [expr {100.0 * ($after - $before) / $before}]]
}
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $nets $name]} {
    continue
  }
  set after [wire_length $net]
  if {abs($after - [dict get $lengths $name]) > 0.0005} {
    incr changed
    puts [format "eco: other net %s wire %.3f um before, %.3f um after" $name [dict get $lengths $name] $after]
  }
}
puts "eco: $changed other nets changed length"

write_db $::env(ECO_OUTPUT)
puts "eco: [dict size $nets] nets rerouted, [file tail $::env(ECO_OUTPUT)] written in\
  [expr {([clock seconds] - $start) / 60}] min"
