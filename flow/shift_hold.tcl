# Shift-mode hold repair

source $::env(FLOW_DIR)/modes.tcl

# Read the functional constraints again on the current layout
# Both functional readings go through the same clear, so that they can be compared line by line.
puts "shift_hold: functional constraints, read again"
use_constraints $functional_sdc
set functional_text [constraint_text functional_before]
set functional_before [timing_summary]
print_summary "functional before" $functional_before
print_unclocked "functional mode"

# Keep the shift repair off nets with little functional setup slack at SS
# A hold buffer added in shift mode sees only that mode's 10 ns setup budget. Unguarded, 47 of
# them took functional setup at SS from -7.3 to -36.4 ps on the routed block, on the cluster
# ready paths, which also miss hold. A hold buffer adds 10 to 20 ps, hence the 20 ps over the
# setup margin.
set guard_limit [expr {$::env(SETUP_SLACK_MARGIN) + 20.0}]
set guarded {}
foreach net [setup_critical_nets $guard_limit] {
  if {![$net isDoNotTouch]} {
    lappend guarded $net
  }
}
puts "shift_hold: [llength $guarded] nets under $guard_limit ps of functional setup slack kept out of the shift repair"

# Time the shift mode with scan_en left free
# OpenSTA passes no rising edge through an ICG whose SE is held at 1. With the SDC's case value on
# scan_en, 9,223 of the 9,970 registers went unclocked, their shift links untimed, and the port
# budgets were measured on the rest. Left free, scan_en clocks every register and times both SI and
# D. Sign-off times those registers with the value held.
puts "shift_hold: shift constraints from $shift_sdc, scan_en free"
use_constraints $shift_sdc scan_en
set shift_before [timing_summary]
print_summary "shift before" $shift_before
print_hold_misses "shift before"
print_unclocked "shift mode"

# Repair shift hold at both corners
set instances_before [llength [[ord::get_db_block] getInsts]]
foreach net $guarded {
  $net setDoNotTouch 1
}
repair_timing_helper -hold
foreach net $guarded {
  $net setDoNotTouch 0
}
set shift_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $instances_before}]
set shift_after [timing_summary]
print_summary "shift after" $shift_after
print_hold_misses "shift after"
puts "shift_hold: $shift_buffers cells added in shift mode"

# Go back to the functional constraints and prove that no shift constraint is left
puts "shift_hold: functional constraints, read back"
use_constraints $functional_sdc
set functional_again [constraint_text functional_after]
if {$functional_again ne $functional_text} {
  set before [split $functional_text \n]
  set after [split $functional_again \n]
  for {set line 0} {$line < max([llength $before], [llength $after])} {incr line} {
    if {[lindex $before $line] ne [lindex $after $line]} {
      puts "shift_hold: line [expr {$line + 1}] was: [lindex $before $line]"
      puts "shift_hold: line [expr {$line + 1}] now: [lindex $after $line]"
      break
    }
  }
  error "shift_hold: the functional constraints read back differ from those before the shift repair"
}
puts "shift_hold: functional constraints read back are identical, [llength [split $functional_text \n]] lines"
set functional_after [timing_summary]
print_summary "functional after" $functional_after

# Repair the functional checks that the new cells broke, or hold that misses
set broken [worse_than $functional_after $functional_before 0.1]
set hold_misses 0
dict for {scene sides} $functional_after {
  if {[lindex [dict get $sides min] 0] < 0} {
    set hold_misses 1
  }
}
foreach item $broken {
  puts "shift_hold: worse in functional mode: $item"
}
if {[llength [lsearch -all -inline $broken "* setup *"]]} {
  repair_timing_helper
} elseif {[llength $broken] || $hold_misses} {
  repair_timing_helper -hold
} else {
  puts "shift_hold: functional timing is no worse, so no functional repair"
}
if {[llength $broken] || $hold_misses} {
  set functional_repaired [timing_summary]
  print_summary "functional repaired" $functional_repaired
}
puts "shift_hold: [expr {[llength [[ord::get_db_block] getInsts]] - $instances_before}] cells added in all"
