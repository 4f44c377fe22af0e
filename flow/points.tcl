# Point groups

# Return an instance's centre in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return the diagonal of the box around some points given as {item x y}, in microns
proc points_diameter {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  return [expr {hypot([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Return the centroid of some points given as {item x y}
proc points_centroid {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / $count}]
  return [list $x $y]
}

# Split points in two by 2-means, starting from the halves on either side of the median
# The iterations start from a cut across the longer side and then let each half gather the points
# nearest its centroid, so that a small group far from the rest is cut off whole.
proc bisect_points {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set middle [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
  for {set pass 0} {$pass < 20} {incr pass} {
    lassign [points_centroid [lindex $halves 0]] x0 y0
    lassign [points_centroid [lindex $halves 1]] x1 y1
    set first {}
    set second {}
    foreach point $sorted {
      lassign $point item x y
      if {($x - $x0) ** 2 + ($y - $y0) ** 2 <= ($x - $x1) ** 2 + ($y - $y1) ** 2} {
        lappend first $point
      } else {
        lappend second $point
      }
    }
    if {![llength $first] || ![llength $second]} {
      break
    }
    set moved [expr {[llength $first] != [llength [lindex $halves 0]]}]
    set halves [list $first $second]
    if {!$moved} {
      break
    }
  }
  return $halves
}

# Estimate a clock net's load in fF from its pins' capacitance and a Steiner length over its points
# The Steiner length is taken as the half-perimeter times 1 + 0.2 (sqrt(n) - 1.4), which follows the
# usual ratio of a Steiner tree to the box for up to about 50 points.
proc points_load {points pin_load wire_load} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set ratio [expr {max(1.0, 1.0 + 0.2 * (sqrt([llength $points] + 1) - 1.4))}]
  return [expr {$pin_load + $wire_load * $half_perimeter * $ratio}]
}

# Split points into groups within a load and a diameter
# Each point is {item x y cap}. A group stops splitting once its estimated load and its diameter are
# both within the limits, or when it holds one point.
proc group_by_load {points load_limit diameter_limit wire_load} {
  set pin_load [tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 3 }]]
  if {[llength $points] < 2 ||
      ([points_load $points $pin_load $wire_load] <= $load_limit && [points_diameter $points] <= $diameter_limit)} {
    return [list $points]
  }
  set groups {}
  foreach half [bisect_points $points] {
    lappend groups {*}[group_by_load $half $load_limit $diameter_limit $wire_load]
  }
  return $groups
}

# Split points into groups of at most a count, nearest together
proc group_by_count {points most} {
  if {[llength $points] <= $most} {
    return [list $points]
  }
  set groups {}
  foreach half [bisect_points $points] {
    lappend groups {*}[group_by_count $half $most]
  }
  return $groups
}

# Return the input capacitance in fF of a clock tree pin, from the SS Liberty of its cell
# Flop clock pins are taken at the largest of the scan flops (SDFHx4).
proc clock_pin_load {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  foreach {pattern load} {SDFH* 0.61 DFF* 0.61 DHL* 0.61 DLL* 0.61 ICGx8DC* 5.75 ICGx6p67DC* 5.75 ICG* 2.13 BUF* 2.27
                          fakeram_* 25.0} {
    if {[string match $pattern $master]} {
      return $load
    }
  }
  error "no clock pin load known for $master"
}
