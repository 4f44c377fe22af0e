# Clock slew check

# Load the final layout at one corner, with its extracted parasitics and one mode's constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set limit 45.0
switch $corner {
  slow {
    set libraries $::env(SLOW_LIB_FILES)
  }
  typical {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  }
  fast {
    set libraries $::env(FAST_LIB_FILES)
  }
  default {
    error "unknown corner $corner"
  }
}
set ::env(SIGNOFF_ROLE) $corner
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc [lindex $::env(CHECK_SDCS) [expr {$mode eq "func" ? 0 : 1}]]
puts "check: clock slew, $mode mode, $corner corner, limit $limit ps"

# Walk each clock from its source port through buffers, inverters and clock gates
# A register or macro clock pin ends a branch. Any other pin that the clock reaches is checked as
# well but not walked through.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set block [ord::get_db_block]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set checked {}
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend checked $name
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {[dict exists $register_pins [get_full_name $pin]]} {
      continue
    }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $pin is_clock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Compare each pin's slew with the limit
# A pin with no slew was not reached by the timer in this mode, so it is counted as a failure,
# never as a pass.
set worst 0.0
set worst_pin ""
set over {}
set untimed {}
foreach name $checked {
  set pin [sta::find_pin $name]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0} {
    lappend untimed $name
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $slew $name]
  }
}

# Report
set report [open $::env(REPORT_FILE) a]
puts $report [format "Mode %s, corner %s: %d clock pins, worst %.1f ps at %s, %d over %.0f ps, %d untimed" \
  $mode $corner [llength $checked] $worst [string map {\\ ""} $worst_pin] [llength $over] $limit [llength $untimed]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts $report [format "  %6.1f ps  %s" {*}$entry]
}
foreach name [lrange $untimed 0 19] {
  puts $report "  untimed   [string map {\\ ""} $name]"
}
close $report
puts [format "check: %d clock pins, worst %.1f ps, %d over, %d untimed" [llength $checked] $worst [llength $over] \
  [llength $untimed]]
if {[llength $checked] == 0 || [llength $untimed]} {
  puts "check: clock slew FAILED in $mode mode at the $corner corner"
  exit 1
}

# Hand pins over the limit to the own check runner as a target miss, where it asks for misses
if {[llength $over]} {
  set miss [format "%d clock pins over %.0f ps in %s mode at the %s corner, worst %.1f ps" \
    [llength $over] $limit $mode $corner $worst]
  if {[info exists ::env(OWN_CHECK_MISSES)]} {
    set misses [open $::env(OWN_CHECK_MISSES) a]
    puts $misses $miss
    close $misses
    puts "check: clock slew missed its target in $mode mode at the $corner corner"
    exit 0
  }
  puts "check: clock slew FAILED in $mode mode at the $corner corner, $miss"
  exit 1
}
puts "check: clock slew passed in $mode mode at the $corner corner"
