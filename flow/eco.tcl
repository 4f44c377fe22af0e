# Post-route slew ECO

source $::env(FLOW_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/load.tcl
set start [clock seconds]
set work [file join $::env(OBJECTS_DIR) eco]
file mkdir $work

# Extract the routed database in a session of its own
# extract_parasitics rewrites the wires of every net that it reads (on this block 3.9 million wire
# shapes became 0.7 million), and the detailed router would then start from the rewritten wires.
# The database that is routed below must never be extracted in this session.
set spef [file join $work routed.spef]
set ::env(EXTRACT_ODB) $::env(ECO_INPUT)
set ::env(EXTRACT_SPEF) $spef
puts "eco: extracting $::env(ECO_INPUT)"
exec {*}$::env(OPENROAD_CMD) -no_splash $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr

# Load the routed database at both corners with its parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
foreach scene [get_scenes *] {
  read_spef -corner $scene $spef
}

# Return the name of an instance pin as the timer knows it
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_slew {iterm} {
  return [get_property [sta::find_pin [pin_name $iterm]] slew_max]
}

# Walk each clock from its port through buffers, inverters and clock gates
# Returns the clock nets, each with its driver pin (empty for a port) and its load pins. A register
# or macro clock pin ends a branch.
proc clock_nets {} {
  set block [ord::get_db_block]
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set found {}
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lappend loads $iterm
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set pin [sta::find_pin [pin_name $iterm]]
      if {[dict exists $register_pins [get_full_name $pin]]} {
        continue
      }
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $pin is_clock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    lappend found [list $net $driver $loads]
  }
  return $found
}

# Return the clock pins over a limit, worst first, as {slew name} pairs
proc clock_pins_over {limit} {
  set over {}
  foreach entry [clock_nets] {
    lassign $entry net driver loads
    foreach iterm [concat $loads [expr {$driver eq "" ? {} : [list $driver]}]] {
      set slew [pin_slew $iterm]
      if {$slew > $limit} {
        lappend over [list $slew [pin_name $iterm]]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# Return the data pins over a limit, worst first, as {slew name iterm} triples
# Ports are included with an empty iterm, so that they are counted but never edited.
proc data_pins_over {limit} {
  set clock {}
  foreach entry [clock_nets] {
    dict set clock [[lindex $entry 0] getName] 1
  }
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $clock [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set slew [pin_slew $iterm]
      if {$slew > $limit} {
        lappend over [list $slew [pin_name $iterm] $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      set slew [get_property [get_ports [$bterm getName]] slew_max]
      if {$slew > $limit} {
        lappend over [list $slew [$bterm getName] ""]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

proc print_state {label} {
  foreach kind {data clock} limit {70.0 45.0} {
    set over [${kind}_pins_over $limit]
    if {[llength $over]} {
      puts [format "eco: %s: %d %s pins over %.0f ps, worst %.1f ps at %s" $label [llength $over] $kind $limit \
        [lindex $over 0 0] [lindex $over 0 1]]
    } else {
      puts [format "eco: %s: no %s pins over %.0f ps" $label $kind $limit]
    }
  }
  puts [format "eco: %s: setup at SS %.1f ps, hold at FF %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_scene slow max]] [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
}

# Record every instance before the edits
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
print_state before
set setup_before [sta::worst_slack_scene slow max]
set hold_before [sta::worst_slack_scene fast min]

# Sort the usable masters into families by drive strength
# BUFx6f ranks between BUFx6 and BUFx8, and a master barred by DONT_USE_CELLS is left out.
set families {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> head size fast tail]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      dict lappend families $head$tail [list [expr {$size + ($fast eq "f" ? 0.5 : 0.0)}] $name]
    }
  }
}

# Return the next larger master of an instance's family up to a ceiling, or an empty string
proc larger_master {inst {ceiling 1e9}} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> head size fast tail]} {
    return ""
  }
  set rank [expr {$size + ($fast eq "f" ? 0.5 : 0.0)}]
  foreach candidate [lsort -real -index 0 [dict get $::families $head$tail]] {
    lassign $candidate other_rank other
    if {$other_rank > $rank && $other_rank <= $ceiling} {
      return $other
    }
  }
  return ""
}

# Upsize the drivers of data pins over the target, one step a round
# The targets leave 5 ps under the limits of 70 and 45 ps for the rerouted wires. The extracted
# wires stay on every net, so the slews read after a swap are those of the routed net with the new
# driver.
set data_target 65.0
set clock_target 40.0
set resized {}
for {set round 1} {$round <= 4} {incr round} {
  set drivers {}
  foreach entry [data_pins_over $data_target] {
    set iterm [lindex $entry 2]
    if {$iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] [$other getInst]
      }
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    set master [larger_master $inst]
    if {$master ne ""} {
      $inst swapMaster [$db findMaster $master]
      dict set resized $name $inst
      incr swapped
    }
  }
  puts "eco: data round $round: [dict size $drivers] drivers of pins over $data_target ps, $swapped upsized"
  if {$swapped == 0} {
    break
  }
}

# Upsize the drivers of clock nets over the target
# The ladder stops at BUFx16f, since a larger buffer loads the net above it too much.
for {set round 1} {$round <= 3} {incr round} {
  set swapped 0
  foreach entry [clock_nets] {
    lassign $entry net driver loads
    set worst 0.0
    foreach iterm $loads {
      set worst [expr {max($worst, [pin_slew $iterm])}]
    }
    if {$worst <= $clock_target} {
      continue
    }
    if {$driver eq ""} {
      puts [format "eco: clock net %s is driven by a port and reads %.1f ps" [$net getName] $worst]
      continue
    }
    set inst [$driver getInst]
    set master [larger_master $inst 16.5]
    if {$master eq ""} {
      puts [format "eco: clock driver %s (%s) cannot be upsized, %.1f ps" [$inst getName] \
        [[$inst getMaster] getName] $worst]
      continue
    }
    puts [format "eco: clock driver %s %s -> %s, %.1f ps" [$inst getName] [[$inst getMaster] getName] $master $worst]
    $inst swapMaster [$db findMaster $master]
    dict set resized [$inst getName] $inst
    incr swapped
  }
  if {$swapped == 0} {
    break
  }
}
print_state "after sizing"

# Estimate every net by placement, then read the extracted parasitics over it
# The resizer estimates the nets that it adds or edits from placement, and it refuses to start
# while an edited net waits for parasitics (EST-0104). Every other net keeps its extracted wire.
# Clock wires are estimated on M5, as in the tree step.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach scene [get_scenes *] {
  read_spef -corner $scene $spef
}

# Buffer the data nets that sizing could not bring under the target
# repair_design reads the extracted slews of the nets it has not touched. The margin is a
# percentage of the 70 ps limit, so 10 gives 63 ps.
repair_design -slew_margin 10 -verbose

# Return the centre of some instance pins in microns
proc pins_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms { sta::find_pin [pin_name $iterm] }]
}

# Split the clock nets still over the target
# A port's net gets a BUFx16f beside the port, so that the port's driving cell sees one pin only.
# In the first pass any other net has its loads split in two along its longer side, each half
# behind a BUFx12f at its centre. A net still over the target in the second pass, or one with a
# single load, gets a BUFx12f halfway between its driver and its loads.
set splits 0
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach entry [clock_nets] {
    lassign $entry net driver loads
    set worst 0.0
    foreach iterm $loads {
      set worst [expr {max($worst, [pin_slew $iterm])}]
    }
    if {$worst <= $clock_target} {
      continue
    }
    set name eco_clock_$splits
    incr splits
    if {$driver eq ""} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set location [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [sta_pins $loads] -location $location \
        -buffer_name $name -net_name $name
      [[lindex $loads 0] getNet] setSigType CLOCK
      puts [format "eco: port net %s buffered at the port, %.1f ps" [$net getName] $worst]
      continue
    }
    if {$pass == 2 || [llength $loads] < 2} {
      lassign [pins_centre $loads] x y
      lassign [pins_centre [list $driver]] driver_x driver_y
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta_pins $loads] \
        -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] -buffer_name $name -net_name $name
      [[lindex $loads 0] getNet] setSigType CLOCK
      puts [format "eco: clock net %s buffered halfway, %.1f ps" [$net getName] $worst]
      continue
    }
    set points {}
    foreach iterm $loads {
      lappend points [list $iterm {*}[pins_centre [list $iterm]]]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set middle [expr {[llength $points] / 2}]
    set half 0
    foreach group [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]] {
      set iterms [lmap point $group { lindex $point 0 }]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta_pins $iterms] \
        -location [pins_centre $iterms] -buffer_name ${name}_$half -net_name ${name}_$half
      [[lindex $iterms 0] getNet] setSigType CLOCK
      incr half
    }
    puts [format "eco: clock net %s split in two, %.1f ps" [$net getName] $worst]
  }
}
print_state "after buffering"

# Repair the hold that the clock edits moved, keeping 10 ps of setup
repair_timing -hold -hold_margin 0 -setup_margin 10 -verbose
print_state "after hold repair"

# Legalize the new and resized cells
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original $name] &&
      [dict get $original $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net on a changed cell
set edited {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] &&
      [dict get $original $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set edited [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $edited {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $resized] cells resized, [dict size $edited] nets edited, $destroyed wires destroyed"
global_route -end_incremental

# Refuse to route beside another detailed router or with less than 24 GB free
# At 6 threads the router peaked near 30 GB on this block, however small the edit, since its first
# pass covers the whole die.
set channel [open /proc/meminfo]
regexp {MemAvailable:\s+(\d+)} [read $channel] -> available
close $channel
if {$available < 24 * 1024 * 1024} {
  error "eco: only [expr {$available / 1048576}] GB free, the detailed router needs 24 GB"
}
if {![catch {exec pgrep -f detail_route.tcl}]} {
  error "eco: another detailed router is running"
}

# Route in detail
if {[info exists ::env(ECO_ROUTE_CORES)]} {
  set_thread_count $::env(ECO_ROUTE_CORES)
}
set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report [file join $::env(REPORTS_DIR) eco_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1 {*}$arguments
set_thread_count $::env(NUM_CORES)
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco: $violations router violations left"
check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas.log]

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
puts [format "eco: setup at SS %.1f ps and hold at FF %.1f ps before, on the extracted wires" \
  [sta::time_sta_ui $setup_before] [sta::time_sta_ui $hold_before]]
puts "eco: done in [expr {([clock seconds] - $start) / 60}] min"
