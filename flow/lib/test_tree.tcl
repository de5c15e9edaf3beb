source [file join [file dirname [info script]] geometry.tcl]

namespace eval ::test_tree {
  variable count 0

  # Loads of a net below its repair buffers, and those buffers
  proc leaves { net } {
    set loads {}
    set buffers {}
    set pending [list $net]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM" } {
          lappend buffers $inst
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend pending [$output getNet]
            }
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    return [list $loads $buffers]
  }

  # Repair left one buffer 50 um from the 30 scan enable pins that it drove,
  # at 660 ps of slew once routed. The test nets are rebuilt as trees of
  # at most fanout loads a buffer, each buffer at the centre of its loads.
  proc build { net_name cell fanout } {
    variable count
    set block [ord::get_db_block]
    set root [$block findNet $net_name]
    if { $root eq "NULL" } {
      utl::error FLW 976 "test net $net_name not found"
    }
    lassign [leaves $root] loads buffers
    if { [llength $loads] <= $fanout } {
      return
    }
    foreach inst $buffers {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm isOutputSignal] && $net ne "NULL" } {
          foreach load [$net getITerms] {
            if { $load ne $iterm } {
              $load disconnect
            }
          }
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }

    set master [[ord::get_db] findMaster $cell]
    set level 0
    set sinks $loads
    while { [llength $sinks] > $fanout } {
      incr level
      set inputs {}
      set groups [expr { ([llength $sinks] + $fanout - 1) / $fanout }]
      foreach group [::clock_tree::location_groups $sinks $groups] {
        set x 0
        set y 0
        foreach iterm $group {
          lassign [::clock_tree::centre $iterm] sx sy
          incr x $sx
          incr y $sy
        }
        set name ${net_name}_tree_[incr count]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $output
        }
        foreach iterm [$buffer getITerms] {
          if { [$iterm isOutputSignal] } {
            $iterm connect $output
          } elseif { [$iterm isInputSignal] } {
            lappend inputs $iterm
          }
        }
      }
      utl::info FLW 977 "$net_name: level $level of [llength $inputs] buffers for [llength $sinks] loads"
      set sinks $inputs
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $root
    }
  }
}
