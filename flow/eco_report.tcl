# ECO slew and slack report

# Load a routed layout at one corner, with its extracted parasitics and the functional constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(CHECK_CORNER)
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
read_sdc $::env(FUNCTIONAL_SDC)
puts "report: $::env(CHECK_ODB) at the $corner corner"

# Read every max slew violator
# A line that is neither a header nor a violator stops the report, so that no pin is skipped.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1 -no_line_splits
set text [sta::redirect_string_end]
set violators {}
foreach line [split $text \n] {
  if {[string trim $line] eq "" || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
    continue
  }
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    error "report: cannot read the slew report line '$line'"
  }
  dict set violators $pin [list $limit $slew]
}

# Count the pins over the 70 ps limit
# The timer reports clock pins against this limit too, so the clock slew is left to the clock
# slew check. A violator with any other limit stops the report.
set count 0
set worst 0.0
set worst_pin ""
dict for {pin entry} $violators {
  lassign $entry limit slew
  if {$limit != 70.0} {
    error "report: $pin has a slew limit of $limit ps"
  }
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin
  }
}
puts [format "report: %d pins over 70 ps, worst %.1f ps at %s" $count $worst $worst_pin]
foreach {pin entry} [lrange [lsort -stride 2 -real -decreasing -index {1 1} $violators] 0 39] {
  puts [format "report:   %6.1f ps  %s" [lindex $entry 1] $pin]
}

# Report the worst slack
puts [format "report: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
