# Block timing model

# Load one corner alone, since with several loaded every model gets the slow clock-to-output
set start [clock milliseconds]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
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
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

# Read the functional SDC without input drive, with the tree built
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
if {![info exists ::aging]} {
  error "$::env(MODEL_SDC) sets no aging factor"
}

# Leave any source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the model
# write_timing_model leaves every derate out, so where the SDC ages the cells the model is written to the
# work folder first and aged below.
set written $::env(VIEW_LIB)
if {$::aging != 1.0} {
  set written $::env(VIEW_WORK)/batch_splitter_${corner}_written.lib
}
write_timing_model -library_name batch_splitter_$corner -cell_name batch_splitter $written
puts [format "views: %s model written (%s role), mean clock arrival core_clk %.1f ps, reg_clk %.1f ps, in %.0f s" \
  $corner $role [mean_clock_arrival core_clk] [mean_clock_arrival reg_clk] [expr {([clock milliseconds] - $start) / 1000.0}]]

# Age the late arcs
# The SDC ages late cell delays only, so the early capture clock inside each setup arc must stay as written,
# and the script adds back the aging of the clock's mean arrival. Arrivals are measured without derates,
# as the model was written.
if {$::aging != 1.0} {
  unset_timing_derate
  set latencies {}
  foreach clock [all_clocks] {
    set arrival [mean_clock_arrival [get_name $clock]]
    lappend latencies --latency [get_full_name [get_property $clock sources]]=[format %.1f $arrival]
  }
  exec python3 [file dirname $::env(FLOW_DIR)]/scripts/derate_liberty.py $written $::env(VIEW_LIB) \
    --aging $::aging {*}$latencies >@ stdout 2>@ stderr
  puts [format "views: %s model aged by %s, in %.0f s" $corner $::aging [expr {([clock milliseconds] - $start) / 1000.0}]]
}
