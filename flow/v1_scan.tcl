# V1 corner pair scan

# A pair is two V1 cuts that overlap in neither x nor y with their nearest corners under the limit.
# Each is a dict of distance (nm), first and second, a cut being {x0 y0 x1 y1 kind net owner} in dbu
# with the kind route, power, pin or obs. Two cuts of one cell are the library's layout and are
# left out.

# Return a master box placed in the design
proc v1_place_box {orient ox oy box} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch $orient {
    R0 { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
    MX { return [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
    MY { return [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
    R180 { return [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
  }
  error "eco: orientation $orient is not handled"
}

# Return the V1 cuts of a net's routed wire
proc v1_wire_cuts {net} {
  set cuts {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $cuts
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$item cget -point]
      set x [$point x]
      set y [$point y]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "V1"} {
          lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
            [expr {$y + [$box yMax]}] route [$net getName] [$via getName]]
        }
      }
    }
  }
  return $cuts
}

# Return the V1 corner pairs under limit_nm
proc v1_corner_pairs {limit_nm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_nm * $dbu / 1000.0}]
  set bin [expr {100 * $dbu / 1000}]
  set start [clock seconds]

  # Collect routed cuts
  set cuts {}
  foreach net [$block getNets] {
    lappend cuts {*}[v1_wire_cuts $net]
  }
  set routed [llength $cuts]

  # Collect power cuts
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "V1"} {
            lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
              [expr {$y + [$box yMax]}] power [$net getName] [$via getName]]
          }
        }
      }
    }
  }
  set power [expr {[llength $cuts] - $routed}]

  # Collect cell pin and obstruction cuts
  # Each master's cuts are read once; most masters have none and are skipped quickly.
  set master_cuts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_cuts $name]} {
      set list {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
              lappend list [list pin [$mterm getName] $box]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
          lappend list [list obs - $box]
        }
      }
      dict set master_cuts $name $list
    }
    set list [dict get $master_cuts $name]
    if {![llength $list]} {
      continue
    }
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    foreach entry $list {
      lassign $entry kind term box
      set net -
      if {$kind eq "pin"} {
        set iterm [$inst findITerm $term]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set net [[$iterm getNet] getName]
        }
      }
      lappend cuts [list {*}[v1_place_box $orient $ox $oy $box] $kind $net "[$inst getName]/$term"]
    }
  }
  set cell [expr {[llength $cuts] - $routed - $power}]

  # Bin the cuts
  set bins {}
  set index 0
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins "$bx,$by" $index
      }
    }
    incr index
  }

  # Compare each cut with its neighbours
  set reach [expr {int(ceil($limit))}]
  set pairs {}
  set index 0
  foreach cut $cuts {
    lassign $cut ax0 ay0 ax1 ay1 akind anet aowner
    set neighbours {}
    for {set bx [expr {($ax0 - $reach) / $bin}]} {$bx <= ($ax1 + $reach) / $bin} {incr bx} {
      for {set by [expr {($ay0 - $reach) / $bin}]} {$by <= ($ay1 + $reach) / $bin} {incr by} {
        if {[dict exists $bins "$bx,$by"]} {
          lappend neighbours {*}[dict get $bins "$bx,$by"]
        }
      }
    }
    foreach other [lsort -integer -unique $neighbours] {
      if {$other <= $index} {
        continue
      }
      set second [lindex $cuts $other]
      lassign $second bx0 by0 bx1 by1 bkind bnet bowner
      set gx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gy [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$gx <= 0 || $gy <= 0} {
        continue
      }
      set distance [expr {hypot($gx, $gy)}]
      if {$distance >= $limit} {
        continue
      }
      if {$akind in {pin obs} && $bkind in {pin obs} && [file dirname $aowner] eq [file dirname $bowner]} {
        continue
      }
      lappend pairs [dict create distance [expr {$distance * 1000.0 / $dbu}] first $cut second $second]
    }
    incr index
  }
  puts "eco: V1 scan: $routed routed, $power power and $cell cell cuts, [llength $pairs] corner pairs\
    under $limit_nm nm, [expr {[clock seconds] - $start}] s"
  return $pairs
}

# Print a pair, positions in microns
proc v1_pair_text {pair} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set text [format "%.1f nm," [dict get $pair distance]]
  foreach key {first second} {
    lassign [dict get $pair $key] x0 y0 x1 y1 kind net owner
    append text [format " %s %s %s (%.3f %.3f)" $kind $net $owner [expr {double($x0) / $dbu}] \
      [expr {double($y0) / $dbu}]]
  }
  return $text
}
