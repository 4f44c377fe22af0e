# Derated setup paths at SS, one mode a session

# Load the final layout at the slow corner with its extracted parasitics and the SDC of one mode, as the
# sign-off run times setup, with the SDC's variation and aging derates.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set mode $::env(CHECK_MODE)
set work $::env(DERATED_WORK)
set ::env(SIGNOFF_ROLE) slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
file mkdir $work

# Write the slack and each data path point's pin and arrival in ps at full precision, since the JSON
# report gives four digits only
proc write_points {end path} {
  set out [open $path w]
  puts $out "slack\t[get_property $end slack]"
  foreach point [get_property $end points] {
    puts $out "[get_full_name [get_property $point pin]]\t[get_property $point arrival]"
  }
  close $out
}

# Find the worst setup path of each clock's path group, and keep the pins of its data path
# A clock with no path writes no file, which the report then counts as a failure.
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
set through {}
foreach clock $clocks {
  set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} {
    puts "derated: mode $mode clock $clock has no setup path"
    continue
  }
  set pins {}
  foreach point [get_property [lindex $ends 0] points] {
    lappend pins [get_property $point pin]
  }
  dict set through $clock $pins
  write_points [lindex $ends 0] $work/${mode}_${clock}_derated.tsv
  report_checks -path_delay max -path_group $clock -group_path_count 1 -format json \
    > $work/${mode}_${clock}_derated.json
  report_checks -path_delay max -path_group $clock -group_path_count 1 -format full_clock_expanded \
    -fields {input_pins slew capacitance} -digits 1 > $work/${mode}_${clock}_derated.rpt
}

# Time the same paths with no derate, through every pin of each data path
unset_timing_derate
dict for {clock pins} $through {
  set args {}
  foreach pin [lrange $pins 0 end-1] {
    lappend args -through $pin
  }
  set ends [find_timing_paths -path_delay max {*}$args -to [lindex $pins end]]
  if {![llength $ends]} {
    puts "derated: mode $mode clock $clock has no path through the same pins without derates"
    continue
  }
  write_points [lindex $ends 0] $work/${mode}_${clock}_plain.tsv
  report_checks -path_delay max {*}$args -to [lindex $pins end] -format json > $work/${mode}_${clock}_plain.json
}
puts "derated: mode $mode, clocks [join $clocks {, }], [dict size $through] paths written to $work"
