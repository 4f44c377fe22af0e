# Hold reading of the hold ECO, one corner and one mode a session

# The session reads ECO_CHECK_ODB with its extraction (ECO_SPEF) at ECO_CORNER, under the mode's SDC
# with the corner's own derates, as sign-off times it. In shift mode scan_en is left free, since the
# kit's clock gates pass no clock edge with SE held at 1 and the registers behind them would go
# untimed (flow/eco_size.tcl). With ECO_HOLD_REQUIRED at 1 the session fails on any endpoint under
# 0 ps.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(ECO_CORNER)
switch $corner {
  slow {
    set libraries $::env(SLOW_LIB_FILES)
  }
  fast {
    set libraries $::env(FAST_LIB_FILES)
  }
  default {
    error "eco: unknown corner $corner"
  }
}
set ::env(SIGNOFF_ROLE) $corner
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ECO_CHECK_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
if {$::env(ECO_MODE) eq "shift"} {
  rename set_case_analysis held_case_analysis
  proc set_case_analysis {value objects} {
    set kept [lsearch -all -inline -not -exact [lmap object $objects { get_full_name $object }] scan_en]
    if {[llength $kept]} {
      held_case_analysis $value [get_ports $kept]
    }
  }
}
read_sdc $::env(ECO_SDC)
set label "$::env(ECO_HOLD_LABEL) the hold repair, $::env(ECO_MODE) mode at the $corner corner"
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
puts [format "eco: %s: hold %.1f ps, %d endpoints below 0 ps, worst from %s to %s" $label $worst $misses \
  [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
puts [format "eco: %s: setup %.1f ps" $label [sta::time_sta_ui [sta::worst_slack_cmd max]]]
if {$::env(ECO_HOLD_REQUIRED) && $misses} {
  error "eco: $misses endpoints miss hold $::env(ECO_HOLD_LABEL) the hold repair in $::env(ECO_MODE) mode at the $corner corner"
}
