# Floorplan and scan check

source $::env(FLOW_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

# Report one finding
proc judge {passed what} {
  global failures
  if {$passed} {
    puts "  pass  $what"
  } else {
    puts "  FAIL  $what"
    incr failures
  }
}

# Tell whether a net ties a single pin low
proc tied_low {net} {
  if {$net eq "NULL" || [$net getITermCount] != 2} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Tell whether two boxes share area
proc boxes_overlap {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

lassign [core_box] core_left core_bottom core_right core_top
lassign [die_box] die_left die_bottom die_right die_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Outline and starting utilization
puts "check: outline and starting utilization"
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(SYNTH_ODB)
set start_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
set ratio [expr {$core_width / $core_height}]
puts [format "  core %.3f x %.3f um, cells and SRAMs from synthesis %.1f um2" $core_width $core_height $start_area]
judge [expr {abs($utilization - 48.0) <= 2.0}] [format "starting utilization %.1f%%, target 48%% within 2 points" $utilization]
judge [expr {abs($ratio - 1.2) <= 0.05}] [format "outline %.3f:1 width to height, target 1.2:1" $ratio]
set fixed [expr {[info exists ::env(CORE_AREA)] ? $::env(CORE_AREA) : "not set"}]
judge [expr {[llength $fixed] == 4}] "outline fixed since RTL freeze, CORE_AREA $fixed"

# Monitor keep-out at the north-east corner of the core
puts "check: monitor keep-out"
set keepout_size [to_dbu 16.0]
set want [list [expr {[to_dbu $core_right] - $keepout_size}] [expr {[to_dbu $core_top] - $keepout_size}] \
  [to_dbu $core_right] [to_dbu $core_top]]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $want} {
    lappend blockages $blockage
  }
}
judge [expr {[llength $blockages] == 1}] "placement blockage of 16 x 16 um at the north-east core corner"
foreach layer {M1 M2 M3 M4 M5} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $want} {
      set found 1
    }
  }
  judge $found "routing blockage on $layer over the keep-out"
}
if {[llength $blockages] == 1} {
  set keepout [[lindex $blockages 0] getBBox]
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [boxes_overlap [$inst getBBox] $keepout]} {
      lappend inside [plain_name $inst]
    }
  }
  judge [expr {[llength $inside] == 0}] "keep-out holds no cell [lrange $inside 0 2]"
  set wires 0
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2 M3 M4 M5} && [boxes_overlap $box $keepout]} {
          incr wires
        }
      }
    }
  }
  judge [expr {$wires == 0}] "keep-out holds no supply wire on M1 to M5 ($wires found)"
}

# Pins by side
puts "check: pins by side"
set misplaced {}
set counts [dict create west 0 east 0 south 0 north 0 M9 0]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    set want_side M9
  } elseif {[string match index_* $name]} {
    set want_side west
  } elseif {[string match cluster* $name]} {
    set want_side east
  } else {
    set want_side south
  }
  set want_layer [dict get {west M4 east M4 south M5 north M5 M9 M9} $want_side]
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side inside
      if {[$box xMin] == [to_dbu $die_left]} {
        set side west
      } elseif {[$box xMax] == [to_dbu $die_right]} {
        set side east
      } elseif {[$box yMin] == [to_dbu $die_bottom]} {
        set side south
      } elseif {[$box yMax] == [to_dbu $die_top]} {
        set side north
      } elseif {$layer eq "M9"} {
        set side M9
      }
      if {$side ne $want_side || $layer ne $want_layer} {
        lappend misplaced "$name ($side on $layer, want $want_side on $want_layer)"
      }
    }
  }
  dict incr counts $want_side
}
dict for {side count} $counts {
  puts "  $count ports belong $side"
}
judge [expr {[llength $misplaced] == 0}] "every pin on its side and layer [lrange $misplaced 0 3]"

# SRAM columns
puts "check: SRAM columns"
set face_channel [to_dbu 12.0]
foreach cluster {0 1 2 3} {
  set vertex [cluster_memory $cluster 0]
  set topology [cluster_memory $cluster 1]
  set want_orient [expr {$cluster % 2 ? "MY" : "R0"}]
  judge [expr {[$vertex getOrient] eq $want_orient && [$topology getOrient] eq $want_orient}] \
    "cluster $cluster SRAMs are $want_orient, pins facing [expr {$cluster % 2 ? "east" : "west"}]"
  set top [$vertex getBBox]
  set foot [$topology getBBox]
  judge [expr {[$top xMin] == [$foot xMin] && [$top yMin] - [$foot yMax] == [to_dbu 2.16]}] \
    "cluster $cluster vertex SRAM stands 2.16 um over its topology SRAM"
  judge [expr {[$foot yMin] - [to_dbu $core_bottom] < [to_dbu 2.0]}] "cluster $cluster column stands on the south core edge"
  set column_left($cluster) [$foot xMin]
  set column_right($cluster) [$foot xMax]
}
judge [expr {$column_right(0) == $column_left(1) && $column_right(2) == $column_left(3)}] \
  "clusters 0 and 1, and 2 and 3, stand back to back"
judge [expr {$column_left(0) < $column_left(1) && $column_left(1) < $column_left(2) && $column_left(2) < $column_left(3)}] \
  "columns run west to east in cluster order, cluster 3 nearest the east edge"
judge [expr {$column_left(0) - [to_dbu $core_left] >= $face_channel}] "cluster 0 pin face has 12 um or more to the west"
judge [expr {$column_left(2) - $column_right(1) >= 2 * $face_channel}] \
  [format "clusters 1 and 2 face each other across %.2f um, 12 um or more each" [to_microns [expr {$column_left(2) - $column_right(1)}]]]
judge [expr {[to_dbu $core_right] - $column_right(3) >= $face_channel}] \
  [format "cluster 3 pin face has %.2f um to the east edge, 12 um or more" [to_microns [expr {[to_dbu $core_right] - $column_right(3)}]]]
set middle_x [expr {($column_left(0) + $column_right(3)) / 2}]
set middle_y [expr {[[[cluster_memory 0 1] getBBox] yMin] + [to_dbu 42.0]}]
judge [expr {$middle_x > [to_dbu [expr {$core_left + $core_width / 2}]] && $middle_y < [to_dbu [expr {$core_bottom + $core_height / 2}]]}] \
  "the columns' centre lies in the south-east quarter of the core"

# Scan flops
puts "check: scan flops"
set scan_nets {}
set waiting [list [[$block findBTerm scan_en] getNet]]
while {[llength $waiting]} {
  set waiting [lassign $waiting net]
  if {[dict exists $scan_nets $net]} {
    continue
  }
  dict set scan_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend waiting [[$inst findITerm Y] getNet]
    }
  }
}
set stitched [expr {[llength [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms]] > 0}]
set counts [dict create]
set plain {}
set enable_off {}
set input_off {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  dict incr counts [regsub {x\d.*$} $master {}]
  if {[string match SDFH* $master]} {
    if {![dict exists $scan_nets [[$inst findITerm SE] getNet]]} {
      lappend enable_off $name
    }
    set scan_input [[$inst findITerm SI] getNet]
    if {$stitched ? ($scan_input eq "NULL" || [tied_low $scan_input]) : ![tied_low $scan_input]} {
      lappend input_off $name
    }
  } elseif {!([string match DFFASRHQN* $master] && ([regexp {^u_\w*reset\w*\.(first|second)_stage} $name] ||
               [regexp {^g_port_reset\[\d+\]\.u_(vertex|topology)\.stage} $name]))} {
    lappend plain "$name ($master)"
  }
}
dict for {kind count} $counts {
  puts "  $count $kind"
}
judge [expr {[llength $plain] == 0}] "every flop but the reset synchronizers and port reset stages is a scan flop [lrange $plain 0 3]"
judge [expr {[llength $enable_off] == 0}] "every SE comes from scan_en through buffers only [lrange $enable_off 0 3]"
# Stitched chains are traced by the scan shift check
if {$stitched} {
  judge [expr {[llength $input_off] == 0}] "every SI is on a chain [lrange $input_off 0 3]"
} else {
  judge [expr {[llength $input_off] == 0}] "every SI is tied low by its own tie cell, chains not stitched yet [lrange $input_off 0 3]"
}
judge [expr {[lsearch $::env(DONT_USE_CELLS) DFFHQx4*] >= 0}] "flow setting DONT_USE_CELLS bars DFFHQx4, which has no scan twin"

# Routing layers
puts "check: routing layers"
judge [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "flow setting MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), signals on M7 at most"
judge [expr {$::env(MIN_ROUTING_LAYER) in {M1 M2}}] "flow setting MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), M1 or M2"
set high {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$term getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high [$term getName]
      }
    }
  }
}
judge [expr {[llength $high] == 0}] "no signal pin above M7 [lrange $high 0 3]"

# Finish
if {$failures} {
  puts "check_floorplan: $failures checks FAILED"
  exit 1
}
puts "check_floorplan: all checks passed"
