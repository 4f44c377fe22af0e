# Router report reading for the ECO stage

# Read a detailed router report and return {violations touching kinds}: the number of violations,
# the number that name one of the nets in the dict edited (names without backslashes) or lie in one
# of the regions ({left bottom right top} in microns), and a dict of counts by type and layer. A
# line that is none of the report's three kinds stops the reading, so that no violation is missed.
proc router_violations {drc_report edited regions} {
  set channel [open $drc_report]
  set violations 0
  set touching 0
  set kinds {}
  set kind ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type:\s*(.*)$} $line -> kind]} {
      incr violations
      continue
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> net] && [dict exists $edited [string map {\\ {}} $net]]} {
          incr touching
          puts "eco: violation on a rerouted net: $kind, $sources"
        }
      }
      continue
    }
    if {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line -> \
           x1 y1 x2 y2 layer]} {
      dict incr kinds "$kind on $layer"
      foreach region $regions {
        lassign $region left bottom right top
        if {$x2 >= $left && $x1 <= $right && $y2 >= $bottom && $y1 <= $top} {
          incr touching
          puts "eco: violation beside a rerouted net: $kind at ($x1, $y1) on $layer"
          break
        }
      }
      continue
    }
    if {[string trim $line] ne ""} {
      close $channel
      error "eco: cannot read the router report line '$line'"
    }
  }
  close $channel
  return [list $violations $touching $kinds]
}
