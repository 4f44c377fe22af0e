# Clock gate cloning

source $::env(FLOW_DIR)/setup.tcl

source $::env(FLOW_DIR)/points.tcl

# Check that every copy of a gate has its original's master and inputs
# Each copy names its original in the property clone_of. The check fails on a copy whose original is
# missing, or whose clock, enable or test enable differs from the original's, or that drives nothing.
proc check_gate_clones {block} {
  set copies 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst clone_of]
    if {$property eq "NULL"} {
      continue
    }
    set original [$block findInst [$property getValue]]
    if {$original eq "NULL"} {
      error "clone check: [plain_name $inst] copies [$property getValue], which is not in the design"
    }
    if {[[$inst getMaster] getName] ne [[$original getMaster] getName]} {
      error "clone check: [plain_name $inst] is a [[$inst getMaster] getName], its original a [[$original getMaster] getName]"
    }
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      set expected [[$original findITerm $pin] getNet]
      if {$net eq "NULL" || $net ne $expected} {
        set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        error "clone check: [plain_name $inst]/$pin is on $name, its original's on [$expected getName]"
      }
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
      error "clone check: [plain_name $inst] drives nothing"
    }
    incr copies
  }
  return $copies
}

set db [ord::get_db]
set block [ord::get_db_block]
set gate_diameter $::env(CLONE_GATE_DIAMETER)
set gate_load $::env(CLONE_GATE_LOAD)
set wire_load $::env(CLOCK_WIRE_LOAD)
set site_width [to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Find the clock gates and their loads
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "clone: found no clock gate"
}

# Give each group of a wide gate its own copy at the group's centroid
# The original gate keeps the group whose centroid lies nearest it, and moves there too.
set cloned 0
set copies 0
set moved_loads 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set open {}
  foreach pin {CLK ENA SE} {
    if {[[$gate findITerm $pin] getNet] eq "NULL"} {
      lappend open $pin
    }
  }
  if {[llength $open]} {
    puts "clone: [plain_name $gate] left alone, since [join $open {, }] has no net"
    continue
  }
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list $iterm {*}[inst_centre [$iterm getInst]] [clock_pin_load $iterm]]
    }
  }
  if {![llength $points]} {
    continue
  }
  set span [points_diameter $points]
  set groups [group_by_load $points $gate_load $gate_diameter $wire_load]
  if {[llength $groups] < 2} {
    continue
  }

  # Pick the group that stays with the original gate
  lassign [inst_centre $gate] gate_x gate_y
  set keep 0
  set nearest 1e9
  set index 0
  foreach group $groups {
    lassign [points_centroid $group] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $nearest} {
      set keep $index
      set nearest $distance
    }
    incr index
  }

  # Place the original and its copies, and move each group's loads to its own gate
  set before [llength $points]
  set after 0
  set index 0
  set sizes {}
  set nets {}
  foreach group $groups {
    lassign [points_centroid $group] x y
    if {$index == $keep} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      odb::dbStringProperty_create $copy clone_of [$gate getName]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
      incr moved_loads [llength $group]
    }
    set width [to_microns [[$gate getMaster] getWidth]]
    $copy setLocation [to_dbu [snap_down [expr {$x - $width / 2}] $site_width]] \
      [to_dbu [snap_down [expr {$y - $row_height / 2}] $row_height]]
    $copy setPlacementStatus PLACED
    lappend nets $net
    incr index
  }

  # Count the loads again on every gate of the group
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr after $loads
    lappend sizes $loads
  }
  if {$after != $before} {
    error "clone: [plain_name $gate] had $before loads and its copies have $after"
  }
  puts [format "clone: %s, %d loads over %.1f um, split into %d groups (%s)" [plain_name $gate] $before $span \
    [llength $groups] [join $sizes " "]]
  incr cloned
}
global_connect
puts "clone: $cloned of [llength $gates] gates over $gate_load fF or $gate_diameter um, $copies copies added, $moved_loads loads moved"

# Check the copies against their originals
puts "clone: [check_gate_clones $block] copies checked against their originals"

# Size each gate for its own registers
# Gates are written as ICGx4 in the RTL. A copy whose registers load it past what an ICGx4 drives within
# 40 ps at SS becomes an ICGx8DC, the kit's strongest gate, which meets that to about 24 fF.
set small_gate [$db findMaster ICGx4_ASAP7_75t_L]
set large_gate [$db findMaster ICGx8DC_ASAP7_75t_L]
set sizes [dict create ICGx4 0 ICGx8DC 0]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set points {}
  set pin_load 0.0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list $iterm {*}[inst_centre [$iterm getInst]]]
      set pin_load [expr {$pin_load + [clock_pin_load $iterm]}]
    }
  }
  lappend points [list $inst {*}[inst_centre $inst]]
  if {[points_load $points $pin_load $wire_load] <= $::env(CLOCK_SMALL_GATE_LOAD)} {
    $inst swapMaster $small_gate
    dict incr sizes ICGx4
  } else {
    $inst swapMaster $large_gate
    dict incr sizes ICGx8DC
  }
}
puts "clone: gates sized, [dict get $sizes ICGx4] ICGx4 and [dict get $sizes ICGx8DC] ICGx8DC"

# Legalize the moved and new gates
# The tree builder takes the gates' places as sink locations, so they are legalized before the tree.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
