# Clock trunk count

if {![info exists ::env(CHECK_ODB)]} {
  puts "count: FAILED, set CHECK_ODB to the database, and CHECK_CLOCKS to the clock ports unless core_clk reg_clk"
  exit 1
}
set clocks {core_clk reg_clk}
if {[info exists ::env(CHECK_CLOCKS)]} {
  set clocks $::env(CHECK_CLOCKS)
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Return the nets on the named output pin of an instance
proc output_nets {inst pin} {
  set found {}
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend found [$iterm getNet]
  }
  return $found
}

# Split one clock's tree into trunk and leaf nets, as scripts/check_clock_layers.py does on the DEF
# A net that reaches a register or SRAM clock pin itself is a leaf net. Every other net from the port
# through buffers, inverters and clock gates is trunk. An unknown cell or pin on a tree net stops the
# count rather than being guessed to either side.
proc count_tree {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "count: FAILED, no net on the $port_name port"
    exit 1
  }
  set queue [list [$port getNet]]
  set seen {}
  set result [dict create trunk_nets 0 trunk_pins 0 trunk_hpwl 0 leaf_nets 0]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne $port_name} {
        puts "count: FAILED, the $port_name tree net [$net getName] reaches the port [$bterm getName]"
        exit 1
      }
    }

    set leaf 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        puts "count: FAILED, [$inst getName]/$pin has no pin shape"
        exit 1
      }
      lappend xs $x
      lappend ys $y
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin in {A Y}} {
        if {$pin eq "A"} {
          lappend queue {*}[output_nets $inst Y]
        }
      } elseif {[regexp {^ICG} $master] && $pin in {CLK GCLK}} {
        if {$pin eq "CLK"} {
          lappend queue {*}[output_nets $inst GCLK]
        }
      } elseif {([regexp {^(SDFH|DFF|DHL|DLL)} $master] && $pin eq "CLK") ||
                ([regexp {^fakeram_256x64$} $master] && $pin eq "clk")} {
        set leaf 1
      } else {
        puts "count: FAILED, the $port_name tree net [$net getName] reaches [$inst getName]/$pin, a $master,\
          which is no buffer, inverter, clock gate, register or SRAM clock pin"
        exit 1
      }
    }
    if {$leaf} {
      dict incr result leaf_nets
      continue
    }

    # Count the trunk net's pins and half-perimeter
    dict incr result trunk_nets
    dict incr result trunk_pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[llength $xs] > 1} {
      dict incr result trunk_hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
  }
  return $result
}

# Print one line of counts
proc report_counts {label counts units} {
  dict with counts {
    puts [format "count: %s: %d trunk nets, %d trunk pins, trunk half-perimeter %.0f um, %.3f pins a um; %d leaf nets" \
      $label $trunk_nets $trunk_pins [expr {double($trunk_hpwl) / $units}] \
      [expr {$trunk_hpwl ? $trunk_pins * double($units) / $trunk_hpwl : 0}] $leaf_nets]
  }
}

# Count each clock, then all of them
puts "count: clock trunk of $::env(CHECK_ODB)"
set total [dict create trunk_nets 0 trunk_pins 0 trunk_hpwl 0 leaf_nets 0]
foreach clock $clocks {
  set counts [count_tree $block $clock]
  if {[dict get $counts trunk_nets] == 0} {
    puts "count: FAILED, $clock has no trunk net in $::env(CHECK_ODB)"
    exit 1
  }
  report_counts $clock $counts $units
  dict for {key value} $counts {
    dict incr total $key $value
  }
}
report_counts "all clocks ($clocks)" $total $units
