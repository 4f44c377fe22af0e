# Clock tree depth

# Return the number of tree cells between each clock port and each register or macro clock pin
# The walk passes through buffers, inverters and clock gates. Any other pin that a clock reaches is
# returned with the depth -1, so that the caller can fail on it.
proc clock_depths {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock depth: no net on the port $port"
    }
    set pending [list [list [$bterm getNet] 0]]
    set seen {}
    while {[llength $pending]} {
      lassign [lindex $pending 0] net depth
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} {
        error "clock depth: $port reaches [$net getName] twice"
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set through {}
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set through Y
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set through GCLK
        }
        if {$through ne ""} {
          set output [[$inst findITerm $through] getNet]
          if {$output ne "NULL"} {
            lappend pending [list $output [expr {$depth + 1}]]
          }
        } elseif {[regexp {^(SDFH|DFF|DHL|DLL)} $master] || [[$inst getMaster] isBlock]} {
          dict set found $port $pin $depth
        } else {
          dict set found $port $pin -1
        }
      }
    }
  }
  return $found
}

# Print each clock's sinks by depth, and return the number of clocks whose sinks are not all alike
proc report_clock_depth {label ports} {
  set uneven 0
  dict for {port pins} [clock_depths $ports] {
    set counts {}
    set examples {}
    dict for {pin depth} $pins {
      dict incr counts $depth
      if {![dict exists $examples $depth]} {
        dict set examples $depth $pin
      }
    }
    foreach depth [lsort -integer [dict keys $counts]] {
      set kind [expr {$depth < 0 ? "pins that are neither a register nor a macro clock pin" : "sinks $depth cells below the port"}]
      puts [format "clock depth: %s: %s: %d %s, such as %s" $label $port [dict get $counts $depth] $kind \
        [dict get $examples $depth]]
    }
    if {[dict size $counts] != 1 || [dict exists $counts -1]} {
      incr uneven
      puts "clock depth: $label: $port: FAIL, its sinks sit at [dict size $counts] depths"
    } else {
      puts "clock depth: $label: $port: every sink at the same depth"
    }
  }
  return $uneven
}
