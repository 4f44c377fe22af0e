# Routed database extraction

# Extract with the platform's rules and write one SPEF for every corner
# This runs in a session of its own, because extract_parasitics rewrites the wires of every net
# in the database that it reads.
read_db $::env(EXTRACT_ODB)

# Give the cut layers the platform's via resistances
# The technology LEF gives the cuts none. The values are those of the platform's setRC.tcl, which
# gives them in kilohms; the database takes ohms a cut.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "extract: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "extract: $cuts cut layers given the platform's via resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
