# Clock trunk count of a database

# Walk core_clk from its port through buffers, inverters and clock gates, and count the trunk:
# the nets whose loads are all buffers or inverters, as scripts/check_clock_layers.py counts them
# on the routed DEF. A net's driver is no load, and a net with a register, SRAM or clock gate among
# its loads is a leaf net. Reports the trunk's nets, pins and half-perimeter wirelength, which the
# layer check cannot give before the route.
# Usage: CHECK_ODB=<database> openroad -no_init -exit scripts/count_clock_trunk.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "count: FAILED, no net on the core_clk port"
  exit 1
}
set queue [list [$port getNet]]
set seen {}
set trunk_nets 0
set trunk_pins 0
set trunk_hpwl 0
set leaf_nets 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      puts "count: FAILED, [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
      exit 1
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } elseif {[regexp {^ICG} $master]} {
      set leaf 1
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getName] eq "GCLK" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      set leaf 1
    }
  }
  if {$leaf} {
    incr leaf_nets
    continue
  }
  incr trunk_nets
  incr trunk_pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[llength $xs] > 1} {
    set trunk_hpwl [expr {$trunk_hpwl + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
}
if {$trunk_nets == 0} {
  puts "count: FAILED, core_clk has no trunk net in $::env(CHECK_ODB)"
  exit 1
}
set units [$block getDbUnitsPerMicron]
puts [format "count: %s: %d trunk nets, %d trunk pins, trunk half-perimeter %.0f um, %.3f pins a um; %d leaf nets" \
  $::env(CHECK_ODB) $trunk_nets $trunk_pins [expr {double($trunk_hpwl) / $units}] \
  [expr {$trunk_hpwl ? $trunk_pins * double($units) / $trunk_hpwl : 0}] $leaf_nets]
