# Clock tree depth check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(CHECK_ODB)
source $::env(FLOW_DIR)/clock_depth.tcl
puts "check: clock depth of $::env(CHECK_ODB)"

# Write the depths and fail on any clock whose sinks sit at more than one
set uneven [report_clock_depth final {core_clk reg_clk}]
set channel [open $::env(REPORT_FILE) w]
dict for {port pins} [clock_depths {core_clk reg_clk}] {
  dict for {pin depth} $pins {
    puts $channel "$port $depth $pin"
  }
}
close $channel
if {$uneven} {
  error "check: clock depth: $uneven clocks have sinks at more than one depth"
}
puts "check: clock depth: every clock's sinks at one depth"
