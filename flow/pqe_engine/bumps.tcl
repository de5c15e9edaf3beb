# Writes the engine's supply feed points for the sign-off IR analysis from the
# grid in BUMPS_ODB: one point on every M9 strap of the bump's own rail that
# runs under its pad.
read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]

# VDD and VSS bumps each stand on a square pitch of 50 um, the VSS array
# shifted by half a pitch along x. A pad is 16 um wide.
set pitch 50.0
set pad 16.0
set offsets { VDD 0.0 VSS 25.0 }

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

set lines [list "# Written by flow/pqe_engine/bumps.tcl (make pqe_engine-bumps); do not edit." "" "\[power\]"]
foreach { net offset } $offsets {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        lappend straps [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  if { [llength $straps] == 0 } {
    utl::error FLW 975 "$net has no M9 straps"
  }
  set points {}
  for { set x [expr { $pitch / 2 + $offset }] } { $x < $width } { set x [expr { $x + $pitch }] } {
    for { set y [expr { $pitch / 2 }] } { $y < $height } { set y [expr { $y + $pitch }] } {
      foreach strap $straps {
        lassign $strap strap_x y0 y1
        if { abs($strap_x - $x) <= $pad / 2 && $y >= $y0 && $y <= $y1 } {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 971 "no $net strap runs under a bump"
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  utl::info FLW 972 "$net fed at [llength $points] points"
}

set channel [open $::env(BUMPS_FILE) w]
puts $channel [join $lines "\n"]
close $channel
