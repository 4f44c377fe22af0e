# Clock tree

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/points.tcl

# The flow sources this script inside a procedure, so the settings that the procedures share are
# set in the global namespace.
set ::db [ord::get_db]
set ::block [ord::get_db_block]
set ::site_width [to_microns [[[lindex [$::block getRows] 0] getSite] getWidth]]
set ::row_height [to_microns [[[lindex [$::block getRows] 0] getSite] getHeight]]
set ::wire_load $::env(CLOCK_WIRE_LOAD)
set ::tree_master [$::db findMaster $::env(CLOCK_TREE_BUFFER)]
set ::sram_master [$::db findMaster $::env(CLOCK_SRAM_BUFFER)]

# Return the centre of an instance pin in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Collect the supply straps that a climb to M6 must pass, as sorted {low high} spans in dbu
# M6 straps run east to west and M5 straps north to south, so a tree cell is clear of them when its
# row misses every M6 strap and its pins miss every M5 strap.
proc strap_spans {layer_name axis} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$axis eq "y"} {
          lappend spans [list [$box yMin] [$box yMax]]
        } else {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  if {![llength $spans]} {
    error "tree: found no $layer_name strap"
  }
  return [lsort -integer -index 0 -unique $spans]
}

# Return how much of a span the sorted spans cover
proc covered_length {low high spans starts} {
  set covered 0
  set index [lsearch -sorted -integer -bisect $starts $high]
  for {set k $index} {$k >= 0 && [lindex $spans $k 1] >= $low - 4000} {incr k -1} {
    lassign [lindex $spans $k] span_low span_high
    set covered [expr {$covered + max(0, min($high, $span_high) - max($low, $span_low))}]
  }
  return $covered
}

# Tell whether a span meets any of the sorted spans
proc meets_span {low high spans starts} {
  return [expr {[covered_length $low $high $spans $starts] > 0}]
}

set ::m6_straps [strap_spans M6 y]
set ::m6_starts [lmap span $::m6_straps { lindex $span 0 }]
set ::m5_straps [strap_spans M5 x]
set ::m5_starts [lmap span $::m5_straps { lindex $span 0 }]

# Index the rows by their origin, each with its spans
set ::rows [dict create]
foreach row [$::block getRows] {
  set box [$row getBBox]
  dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Collect the placement blockages, such as the monitor keep-out
set ::blockages {}
foreach blockage [$::block getBlockages] {
  set box [$blockage getBBox]
  lappend ::blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::row_dbu [to_dbu $::row_height]
set ::site_dbu [to_dbu $::site_width]
set ::taken [dict create]
set ::padding [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * $::site_dbu}]

# Keep the fixed cells' sites, such as the taps, out of the search
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return the extent along x of each trunk pin of a master, relative to its origin
proc pin_offsets {master} {
  set offsets {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ni {A Y CLK}} {
      continue
    }
    set low 1e9
    set high -1e9
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
    lappend offsets [list $low $high]
  }
  return $offsets
}

# Fix a tree cell on the free site nearest a point whose row misses the M6 straps and whose trunk
# pins each keep 40 nm clear of the M5 straps
# The climb from a pin to the trunk on M6 then needs no jog below M6. Other cells are legalized
# around the fixed tree cells afterwards.
proc place_clear {inst x y} {
  global rows row_dbu site_dbu taken m6_straps m6_starts m5_straps m5_starts blockages padding
  set master [$inst getMaster]
  set width [$master getWidth]
  set offsets [pin_offsets $master]
  set want_x [expr {[to_dbu $x] - $width / 2}]
  set want_y [expr {[to_dbu $y] - $row_dbu / 2}]
  set base_y [expr {round(double($want_y) / $row_dbu) * $row_dbu}]
  set best ""
  set best_cost 1e18
  for {set step 0} {$step <= 40} {incr step} {
    foreach row_y [list [expr {$base_y - $step * $row_dbu}] [expr {$base_y + $step * $row_dbu}]] {
      if {abs($row_y - $want_y) >= $best_cost || ![dict exists $rows $row_y] ||
          [meets_span $row_y [expr {$row_y + $row_dbu}] $m6_straps $m6_starts]} {
        continue
      }
      foreach span [dict get $rows $row_y] {
        lassign $span row_left row_right orient
        set start [expr {max($row_left, min($row_right - $width, $want_x))}]
        set start [expr {$row_left + round(double($start - $row_left) / $site_dbu) * $site_dbu}]
        for {set shift 0} {$shift <= 120 && $shift * $site_dbu < $best_cost} {incr shift} {
          foreach site_x [list [expr {$start - $shift * $site_dbu}] [expr {$start + $shift * $site_dbu}]] {
            set cost [expr {abs($site_x - $want_x) + abs($row_y - $want_y)}]
            if {$cost >= $best_cost || $site_x < $row_left || $site_x + $width > $row_right} {
              continue
            }
            set clear 1
            foreach offset $offsets {
              lassign $offset low high
              set pin_low [expr {$site_x + $low}]
              set pin_high [expr {$site_x + $high}]
              if {$pin_high - $pin_low - [covered_length $pin_low $pin_high $m5_straps $m5_starts] < 40} {
                set clear 0
                break
              }
            }
            foreach blockage $blockages {
              lassign $blockage left bottom right top
              if {$site_x < $right && $site_x + $width > $left && $row_y < $top && $row_y + $row_dbu > $bottom} {
                set clear 0
              }
            }
            if {$clear && [dict exists $taken $row_y]} {
              foreach used [dict get $taken $row_y] {
                lassign $used used_left used_right
                if {$site_x < $used_right + $padding && $site_x + $width + $padding > $used_left} {
                  set clear 0
                  break
                }
              }
            }
            if {$clear} {
              set best [list $site_x $row_y $orient]
              set best_cost $cost
            }
          }
        }
      }
    }
    if {$step * $row_dbu > $best_cost} {
      break
    }
  }
  if {$best eq ""} {
    error "tree: no clear site near ($x, $y) for [$inst getName]"
  }
  lassign $best site_x row_y orient
  dict lappend taken $row_y [list $site_x [expr {$site_x + $width}]]
  $inst setOrient $orient
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus FIRM
}

# Place a new buffer centred on a point and give it an output net
proc add_buffer {master name x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  place_clear $buffer $x $y
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Drive each group of points from a buffer at the group's centroid
# Points are {iterm x y load}. Returns the new buffers' inputs as points for the level above.
proc drive_groups {groups master prefix} {
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [points_centroid $group] x y
    set buffer [add_buffer $master ${prefix}_$index $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    set input [$buffer findITerm A]
    lappend inputs [list $input {*}[pin_centre $input] [clock_pin_load $input]]
    incr index
  }
  return $inputs
}

# Build one clock's tree from its port
proc build_clock_tree {port} {
  global block wire_load tree_master sram_master
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  puts "tree: $port"

  # Sort the port's loads into gates and flops
  set gates {}
  set flops {}
  foreach iterm [$root getITerms] {
    set master [[$iterm getInst] getMaster]
    set point [list $iterm {*}[pin_centre $iterm] [clock_pin_load $iterm]]
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $point
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $point
    } else {
      error "tree: $port reaches [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName], neither a gate nor a flop"
    }
  }

  # Hang each SRAM behind a buffer of its own at its pin face
  # The SRAMs were taken off the port's net before the gates were copied. Each buffer sits in the 12 um
  # channel outside the pin face, so that its 25 fF pin load stays off the trunk.
  set srams {}
  set index 0
  foreach inst [$block getInsts] {
    set net_property [odb::dbStringProperty_find $inst clock_net]
    if {$net_property eq "NULL" || [$net_property getValue] ne [$root getName]} {
      continue
    }
    set pin_property [odb::dbStringProperty_find $inst clock_pin]
    set iterm [$inst findITerm [$pin_property getValue]]
    lassign [pin_centre $iterm] pin_x pin_y
    set macro [$inst getBBox]
    set width [to_microns [$sram_master getWidth]]
    if {$pin_x - [to_microns [$macro xMin]] < [to_microns [$macro xMax]] - $pin_x} {
      set x [expr {[to_microns [$macro xMin]] - 3.0 - $width / 2}]
    } else {
      set x [expr {[to_microns [$macro xMax]] + 3.0 + $width / 2}]
    }
    set buffer [add_buffer $sram_master ${port}_sram_$index $x $pin_y]
    $iterm connect [[$buffer findITerm Y] getNet]
    set input [$buffer findITerm A]
    [$buffer findITerm A] connect $root
    lappend srams [list $input {*}[pin_centre $input] [clock_pin_load $input]]
    odb::dbProperty_destroy $pin_property
    odb::dbProperty_destroy $net_property
    puts "tree: [plain_name $inst] behind [$buffer getName]"
    incr index
  }

  # Drive the ungated flops from leaf buffers, one for each group
  set leaves {}
  if {[llength $flops]} {
    set groups [group_by_load $flops $::env(CLOCK_LEAF_LOAD) $::env(CLOCK_LEAF_DIAMETER) $wire_load]
    set leaves [drive_groups $groups $tree_master ${port}_leaf]
    puts "tree: [llength $flops] ungated flops on [llength $leaves] leaf buffers"
  }

  # Drive the gates, leaf buffers and SRAM buffers from taps
  set sinks [concat $gates $leaves $srams]
  puts "tree: [llength $gates] gates, [llength $leaves] leaf buffers and [llength $srams] SRAM buffers under the taps"
  set groups [group_by_load $sinks $::env(CLOCK_TAP_LOAD) $::env(CLOCK_TAP_DIAMETER) $wire_load]
  set level_inputs [drive_groups $groups $tree_master ${port}_tap]
  puts "tree: [llength $level_inputs] taps"

  # Join the taps level by level until one buffer is left
  # Every level groups all nodes of the level below, so each sink sits the same number of buffers
  # below the port.
  set level 1
  while {[llength $level_inputs] > 1} {
    set groups {}
    foreach group [group_by_count $level_inputs $::env(CLOCK_TREE_FANOUT)] {
      lappend groups {*}[group_by_load $group $::env(CLOCK_LEVEL_LOAD) 1e9 $wire_load]
    }
    if {[llength $groups] == [llength $level_inputs]} {
      error "tree: level $level joins none of its [llength $level_inputs] buffers within $::env(CLOCK_LEVEL_LOAD) fF"
    }
    set level_inputs [drive_groups $groups $tree_master ${port}_level${level}]
    puts "tree: level $level, [llength $level_inputs] buffers"
    incr level
  }

  # Buffer the port at its pin and feed the top of the tree
  set top [lindex $level_inputs 0 0]
  $top disconnect
  set box [$bterm getBBox]
  set pin_x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set inside_y [expr {$pin_y < [lindex [core_box] 1] ? [lindex [core_box] 1] + 1.0 : $pin_y}]
  set buffer [add_buffer $tree_master ${port}_root $pin_x $inside_y]
  [$buffer findITerm A] connect $root
  $top connect [[$buffer findITerm Y] getNet]
  puts "tree: $port enters [$buffer getName], which feeds [plain_name [$top getInst]]"

  # Check that the port drives the root buffer alone
  set loads [llength [$root getITerms]]
  if {$loads != 1} {
    error "tree: $port still drives $loads pins besides its root buffer"
  }
}

# Fix each clock gate on a clear site near its place
foreach inst [$::block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    place_clear $inst {*}[inst_centre $inst]
  }
}

foreach port {core_clk reg_clk} {
  build_clock_tree $port
}
global_connect

# Check that no SRAM is left off the tree
foreach inst [$::block getInsts] {
  if {[odb::dbStringProperty_find $inst clock_pin] ne "NULL"} {
    error "tree: [plain_name $inst] has no clock"
  }
}

# Legalize the tree's buffers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
