# Pins by side

source $::env(FLOW_DIR)/setup.tcl

# The index port is on the west edge and the cluster ports on the east edge, both on M4. The register
# port, both clocks, resets and scan ports are on the south edge on M5, west of the SRAM columns, with
# core_clk alone in the 12 um channel at their west face. Pins are spread evenly over their span, on
# the layer's tracks, in bit order.

# Place a list of pins evenly along a span of one edge, on the M4 or M5 tracks
proc spread_pins {names side from to} {
  set length 0.084
  set width 0.024
  set offset 0.012
  set pitch 0.048
  lassign [die_box] left bottom right top
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit between $from and $to um on the $side edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$offset + round(($from + ($index + 0.5) * $step - $offset) / $pitch) * $pitch}]
    switch $side {
      west {
        place_pin -pin_name $name -layer M4 -location [list [expr {$left + $length / 2}] $along] \
          -pin_size [list $length $width]
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list [expr {$right - $length / 2}] $along] \
          -pin_size [list $length $width]
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $along [expr {$bottom + $length / 2}]] \
          -pin_size [list $width $length]
      }
      north {
        place_pin -pin_name $name -layer M5 -location [list $along [expr {$top - $length / 2}]] \
          -pin_size [list $width $length]
      }
    }
    incr index
  }
}

lassign [core_box] core_left core_bottom core_right core_top

# Index port, control first
set index_pins [concat \
  [ports_matching {index_valid index_ready index_last index_count*}] \
  [ports_matching {index_draw_id*}] \
  [ports_matching {index_data*}]]
spread_pins $index_pins west [expr {$core_bottom + 2}] [expr {$core_top - 2}]

# Stop the east edge's pins below the monitor keep-out, so that no port buffer lands in it
set east_top [expr {$core_top - 2}]
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[to_microns [[$blockage getBBox] xMax]] >= $core_right} {
    set east_top [expr {min($east_top, [to_microns [[$blockage getBBox] yMin]] - 2)}]
  }
}

# Cluster ports, cluster 3 at the south beside its SRAMs, each cluster topology first
set cluster_span [expr {($east_top - $core_bottom - 2) / 4}]
foreach cluster {3 2 1 0} slot {0 1 2 3} {
  set cluster_pins [concat \
    [ports_matching [list cluster${cluster}_credit]] \
    [ports_matching [list cluster${cluster}_topology_valid cluster${cluster}_topology_ready cluster${cluster}_topology_last]] \
    [ports_matching [list cluster${cluster}_topology_data*]] \
    [ports_matching [list cluster${cluster}_vertex_valid cluster${cluster}_vertex_ready cluster${cluster}_vertex_last]] \
    [ports_matching [list cluster${cluster}_vertex_data*]]]
  set from [expr {$core_bottom + 2 + $slot * $cluster_span}]
  spread_pins $cluster_pins east $from [expr {$from + $cluster_span}]
}

# Find the west face of the SRAM columns
set sram_left $core_right
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_left [expr {min($sram_left, [to_microns [[$inst getBBox] xMin]])}]
  }
}

# Scan, clocks, resets and register port, west to east
set south_pins [concat \
  [ports_matching {scan_mode scan_en}] \
  [ports_matching {scan_in*}] \
  [ports_matching {scan_out*}] \
  [ports_matching {core_rst_n reg_clk reg_rst_n}] \
  [ports_matching {reg_req reg_write reg_ack}] \
  [ports_matching {reg_addr*}] \
  [ports_matching {reg_wdata*}] \
  [ports_matching {reg_rdata*}]]
spread_pins $south_pins south [expr {$core_left + 2}] [expr {$sram_left - 12 - 2}]

# Enter the core clock in the channel west of the SRAM columns
# The clock sinks centre near x = 98 um, y = 81 um, over cluster 0's column. The channel's foot is the
# nearest point of the south edge that no SRAM covers, and the tree's feeder runs north from it on M7.
spread_pins [ports_matching {core_clk}] south [expr {$sram_left - 8}] [expr {$sram_left - 4}]

# Check that every port has a place
set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [llength [$term getBPins]] == 0} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
