# Timing view read-back

# Runs in OpenSTA, for one corner, on the netlist, the timing model or a mode's SDC
set start [clock milliseconds]
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
set failures {}
set misses {}

proc fail {message} {
  lappend ::failures $message
  puts "views: $message"
}

proc miss {message} {
  lappend ::misses $message
  puts "views: $message"
}

# Hand target misses to the own check runner where it asks for them, and fail on any other problem
proc finish {} {
  if {[llength $::failures]} {
    puts "check: views $::kind $::corner FAILED, [llength $::failures] problem(s)"
    exit 1
  }
  if {[llength $::misses]} {
    if {![info exists ::env(OWN_CHECK_MISSES)]} {
      puts "check: views $::kind $::corner FAILED, [llength $::misses] target miss(es)"
      exit 1
    }
    set record [open $::env(OWN_CHECK_MISSES) a]
    foreach message $::misses {
      puts $record "$::corner $message"
    }
    close $record
    puts "check: views $::kind $::corner missed [llength $::misses] target(s)"
    exit 0
  }
  puts [format "check: views %s %s passed in %.0f s" $::kind $::corner [expr {([clock milliseconds] - $::start) / 1000.0}]]
  exit 0
}

# Run a reader, taking any warning or error that it reports as a failure
proc read_strictly {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$what cannot be read: $message"
    return 0
  }
  if {[regexp -line {^.*(Warning|Error).*$} $text line]} {
    fail "$what: $line"
    return 0
  }
  return 1
}

# Write a top that holds the model, with the ports of the netlist
proc write_model_top {netlist path} {
  set source [open $netlist]
  set text [read $source]
  close $source
  set names {}
  set declarations {}
  foreach {line direction range name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} [string range $text 0 [string first endmodule $text]]] {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  }
  if {![llength $names]} {
    error "no port found in $netlist"
  }
  set connections [lmap name $names {string cat ".$name" "($name)"}]
  set top [open $path w]
  puts $top "module batch_splitter_model_top ([join $names {, }]);"
  puts $top [join $declarations \n]
  puts $top "  batch_splitter u_block ([join $connections {, }]);"
  puts $top "endmodule"
  close $top
}

proc read_model {} {
  if {![read_strictly "model $::env(VIEW_LIB)" {read_liberty $::env(VIEW_LIB)}]} {
    finish
  }
  set top $::env(VIEW_WORK)/batch_splitter_model_top_$::corner.v
  write_model_top $::env(VIEW_NETLIST) $top
  read_strictly "model top" {
    read_verilog $top
    link_design batch_splitter_model_top
  }
  set ports [llength [get_ports *]]
  set pins 0
  foreach pin [get_pins u_block/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      incr pins
    }
  }
  if {$pins != $ports} {
    fail "the model has $pins of the netlist's $ports port bits"
  }
  puts "views: $::corner model read, $pins port bits linked"
}

# Port groups with budgets in the functional SDC
set groups {
  index_inputs {index_valid index_data[*] index_count[*] index_last index_draw_id[*]}
  index_outputs {index_ready}
  cluster_inputs {cluster*_ready cluster*_credit}
  cluster_outputs {cluster*_valid cluster*_data[*] cluster*_last}
  register_inputs {reg_req reg_write reg_addr[*] reg_wdata[*]}
  register_outputs {reg_ack reg_rdata[*]}
}

proc port_slacks {groups} {
  set slacks {}
  dict for {group patterns} $groups {
    foreach port [get_ports $patterns] {
      dict set slacks [get_full_name $port] [list $group [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  if {![dict size $slacks]} {
    fail "no budgeted port found"
  }
  return $slacks
}

proc timed {slack} {
  return [expr {abs($slack) < 1e20}]
}

# Report the worst setup and hold slack of each group
proc report_groups {slacks} {
  set worst {}
  set untimed 0
  dict for {name found} $slacks {
    lassign $found group setup hold
    foreach check {setup hold} slack [list $setup $hold] {
      if {![timed $slack]} {
        incr untimed
      } elseif {![dict exists $worst "$group $check"] || $slack < [dict get $worst "$group $check"]} {
        dict set worst "$group $check" $slack
      }
    }
  }
  puts [format "views: %-18s %-6s %12s" Group Check "Worst ps"]
  dict for {key slack} $worst {
    puts [format "views: %-18s %-6s %12.1f" {*}$key $slack]
  }
  puts "views: $untimed port checks untimed"
}

switch $corner {
  ss {
    set libraries $::env(SLOW_LIB_FILES)
    set role slow
  }
  tt {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    set role typical
  }
  ff {
    set libraries $::env(FAST_LIB_FILES)
    set role fast
  }
  default {
    error "unknown corner $corner"
  }
}
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1

# Read a mode's SDC onto the model, as a top would
if {$kind eq "mode"} {
  set kind "mode [file rootname [file tail $::env(VIEW_SDC)]]"
  foreach library $libraries {
    read_liberty $library
  }
  read_model
  if {![read_strictly "SDC $::env(VIEW_SDC)" {read_sdc $::env(VIEW_SDC)}]} {
    finish
  }
  set ports [get_ports *]
  set timed_ports 0
  foreach port $ports {
    if {[timed [get_property $port slack_max]] || [timed [get_property $port slack_min]]} {
      incr timed_ports
    }
  }
  puts "views: [file tail $::env(VIEW_SDC)] read on the model, $timed_ports of [llength $ports] port bits timed"
  report_groups [port_slacks $groups]
  finish
}

# Time the netlist against the port budgets, and keep the slacks that the model must match
if {$kind eq "netlist"} {
  foreach library $libraries {
    read_liberty $library
  }
  read_strictly "netlist $::env(VIEW_NETLIST)" {
    read_verilog $::env(VIEW_NETLIST)
    link_design batch_splitter
  }
  if {![read_strictly "SPEF $::env(VIEW_SPEF)" {read_spef $::env(VIEW_SPEF)}]} {
    finish
  }
  puts "views: $corner netlist with [llength [get_cells *]] cells and its parasitics read"

  # Check that every driver with loads is annotated
  # The tree builder's dummy loads drive nothing, so their outputs carry no parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "unreadable annotation report"
    set unannotated 0
  }
  set loaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "unannotated driver $name not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
      if {$loaded <= 5} {
        fail "driver $name has loads but no parasitics"
      }
    }
  }
  puts "views: $unannotated unannotated drivers, $loaded of them with loads"

  read_sdc $::env(MODEL_SDC)
  if {![info exists ::aging]} {
    fail "$::env(MODEL_SDC) sets no aging factor"
    finish
  }
  report_groups [port_slacks $groups]

  # Keep hold without derates, and setup with the SDC's aging alone where it ages the cells
  # The model carries the aging in its late arcs and setup checks, and no variation, which the top adds.
  unset_timing_derate
  set slacks [port_slacks $groups]
  if {$::aging != 1.0} {
    set_timing_derate -late $::aging -cell_delay
    dict for {name found} [port_slacks $groups] {
      dict set slacks $name [lreplace [dict get $slacks $name] 1 1 [lindex $found 1]]
    }
    puts "views: $corner setup slacks taken with the cells aged by $::aging"
  }
  set table [open $::env(VIEW_PORTS) w]
  dict for {name found} $slacks {
    puts $table [join [list $name {*}$found] \t]
  }
  close $table
  finish
}

# Compare the model's port slacks with the netlist's
# Budgets count from the clock arrival at a register near the mean, which the model's top lacks, so each
# group's slacks differ from the netlist's by one offset. The model's load tables move an output by up to
# 10 ps at SS against the netlist's parasitics, so a group's offsets may spread by 20 ps.
read_model
read_sdc $::env(MODEL_SDC)
unset_timing_derate
set slacks [port_slacks $groups]
set source [open $::env(VIEW_PORTS)]
set reference {}
foreach line [split [string trim [read $source]] \n] {
  lassign [split $line \t] name group setup hold
  dict set reference $name [list $group $setup $hold]
}
close $source
set tolerance 20.0
set offsets {}
set untimed 0
dict for {name found} $slacks {
  if {![dict exists $reference $name]} {
    fail "$name is missing from the netlist's timing"
    continue
  }
  lassign $found group setup hold
  lassign [dict get $reference $name] - reference_setup reference_hold
  foreach check {setup hold} slack [list $setup $hold] expected [list $reference_setup $reference_hold] {
    if {![timed $slack] && ![timed $expected]} {
      incr untimed
      continue
    }
    if {[timed $slack] != [timed $expected]} {
      fail "$name $check is timed in only one view (model $slack, netlist $expected)"
      continue
    }
    dict lappend offsets "$group $check" [list [expr {$expected - $slack}] $name $slack $expected]
  }
}
puts [format "views: %-18s %-6s %6s %12s %12s %10s %10s" Group Check Ports "Model ps" "Netlist ps" "Offset ps" "Spread ps"]
set hold_spread 0.0
set centres {}
dict for {key entries} $offsets {
  set differences [lmap entry $entries {lindex $entry 0}]
  set low [tcl::mathfunc::min {*}$differences]
  set high [tcl::mathfunc::max {*}$differences]
  dict set centres $key [expr {($low + $high) / 2}]
  puts [format "views: %-18s %-6s %6d %12.1f %12.1f %10.1f %10.1f" {*}$key [llength $entries] \
    [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]] \
    [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 3}]] [expr {($low + $high) / 2}] [expr {$high - $low}]]

  # Leave output hold out, since the model gives each output one clock-to-output table, the late one
  if {[string match *_outputs* [lindex $key 0]] && [lindex $key 1] eq "hold"} {
    set hold_spread [expr {max($hold_spread, $high - $low)}]
  } elseif {$high - $low > $tolerance} {
    set sorted [lsort -real -index 0 $entries]
    fail "$key offsets spread by [format %.1f [expr {$high - $low}]] ps, from [lindex $sorted 0 1] to [lindex $sorted end 1]"
  }
}

# Check each clock's output setup offset against its input setup offset
# Both come from the same register's arrival, so they may differ only as a group's offsets may spread.
foreach {inputs outputs} {index_inputs index_outputs index_inputs cluster_outputs register_inputs register_outputs} {
  if {![dict exists $centres "$inputs setup"] || ![dict exists $centres "$outputs setup"]} {
    fail "$outputs or $inputs has no timed setup check to compare"
  } else {
    set difference [expr {[dict get $centres "$outputs setup"] + [dict get $centres "$inputs setup"]}]
    if {abs($difference) > $tolerance} {
      miss [format "%s setup offset differs from that of %s by %.1f ps, over %.0f ps" $outputs $inputs \
        $difference $tolerance]
    }
  }
}
puts "views: $untimed port checks untimed in both views"
puts [format "views: output hold not compared, the model's late clock-to-output moves it by up to %.1f ps" $hold_spread]
finish
