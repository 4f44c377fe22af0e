# Post-route ECO: the detailed route, in a session of its own

# flow/eco.tcl writes the database with the resized cells legalized and their nets guided and
# unrouted (ECO_ROUTE_INPUT), the resized cells' names (ECO_RESIZED) and the pins for which an
# earlier attempt found no access point (ECO_ACCESS_PINS), a name each line. This session destroys
# the wires of those pins' nets inside an incremental global route, routes to the router's end,
# checks the violations near the rerouted nets and the antennas, refills and writes ECO_OUTPUT.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_drc.tcl
read_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]

# Return the non-empty lines of a file
proc file_lines {path} {
  set channel [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $channel] \n] ""]
  close $channel
  return $lines
}

# The nets to check after the route: those of the resized cells and of the pins named
set nets {}
foreach name [file_lines $::env(ECO_RESIZED)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: resized cell $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set pins [file_lines $::env(ECO_ACCESS_PINS)]
if {[llength $pins]} {
  global_route -start_incremental
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: the instance of pin $pin is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pin $pin has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set nets [$net getName] $net
    puts "eco: wires of [$net getName] destroyed and guided again, for pin $pin"
  }
  global_route -end_incremental
}

# Route the destroyed nets to the router's end
# The clock trees carry no non-default rule, so the router reads the routed nets back as it left
# them. With the tree builder's double-spacing rule on the clock nets, main run 7's database read
# back with about a thousand violations on untouched clock nets, and the stage had to stop the
# router after its first passes (runs/eco_3.rst). The stage fails if any violation names a net of
# a resized cell or of a pin named above, or lies within 1 um of the box of its pins; the sign-off
# drc and routing checks judge the layout.
set drc_report [file join $::env(REPORTS_DIR) eco_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
# The rerouted nets, and the box of each net's pins grown by 1 um, in microns
set edited {}
set regions {}
dict for {name net} $nets {
  dict set edited [string map {\\ {}} $name] 1
  set box [$net getTermBBox]
  lappend regions [list [expr {[to_microns [$box xMin]] - 1}] [expr {[to_microns [$box yMin]] - 1}] \
    [expr {[to_microns [$box xMax]] + 1}] [expr {[to_microns [$box yMax]] + 1}]]
}
lassign [router_violations $drc_report $edited $regions] violations touching kinds
dict for {name count} $kinds {
  puts "eco: router report: $count $name"
}
puts "eco: $violations router violations after the route, $touching on or beside the [dict size $edited] rerouted nets"
if {$touching} {
  error "eco: $touching router violations on or beside rerouted nets, see $drc_report"
}
if {[check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas.log]]} {
  error "eco: antenna violations after the route"
}

# Fill, as the flow's own fill step does after its route
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
puts "eco: route written"
