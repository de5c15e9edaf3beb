namespace eval ::clock_tree {
  proc centre { iterm } {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    return [list $x $y]
  }

  # k-means on pin locations, seeded along the longer side of their box
  proc location_groups { iterms count } {
    set points {}
    foreach iterm $iterms {
      lappend points [centre $iterm]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
    set order [lsort -real -indices [lmap point $points { lindex $point $axis }]]
    set seeds {}
    for { set i 0 } { $i < $count } { incr i } {
      lappend seeds [lindex $points [lindex $order [expr { ($i * [llength $points] + [llength $points] / 2) / $count }]]]
    }
    for { set round 0 } { $round < 20 } { incr round } {
      set members [lrepeat $count {}]
      for { set index 0 } { $index < [llength $points] } { incr index } {
        lassign [lindex $points $index] x y
        set best 0
        set best_distance -1
        for { set k 0 } { $k < $count } { incr k } {
          lassign [lindex $seeds $k] seed_x seed_y
          set distance [expr { abs($x - $seed_x) + abs($y - $seed_y) }]
          if { $best_distance < 0 || $distance < $best_distance } {
            set best $k
            set best_distance $distance
          }
        }
        lset members $best [concat [lindex $members $best] $index]
      }
      set seeds [lmap group $members seed $seeds {
        if { [llength $group] == 0 } {
          set seed
        } else {
          list [expr { [tcl::mathop::+ {*}[lmap i $group { lindex $points $i 0 }]] / [llength $group] }] \
               [expr { [tcl::mathop::+ {*}[lmap i $group { lindex $points $i 1 }]] / [llength $group] }]
        }
      }]
    }
    set result {}
    foreach group $members {
      if { [llength $group] > 0 } {
        lappend result [lmap i $group { lindex $iterms $i }]
      }
    }
    return $result
  }
}
