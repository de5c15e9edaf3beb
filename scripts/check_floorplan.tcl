# Run in openroad under the block's ORFS environment (make run), with
#   CHECK_ODB       the placed database
#   CHECK_SETTINGS  Tcl files that set the plan, sourced in order
#   CHECK_EDIT      optional script applied to the database first (test cases)

read_db $::env(CHECK_ODB)
foreach settings $::env(CHECK_SETTINGS) {
  source $settings
}
if { [info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne "" } {
  puts "Applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set passes 0

proc rule { name faults } {
  global failures passes
  if { [llength $faults] == 0 } {
    puts "PASS  $name"
    incr passes
    return
  }
  puts "FAIL  $name"
  foreach fault [lrange $faults 0 9] {
    puts "        $fault"
  }
  if { [llength $faults] > 10 } {
    puts "        ... [expr { [llength $faults] - 10 }] more"
  }
  lappend failures $name
}

proc um { dbu } {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc area { box } {
  return [expr { double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) }]
}

# instances by kind
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]] } {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

# placement
set faults {}
foreach inst [concat $macros $cells $taps] {
  if { ![$inst isPlaced] } {
    lappend faults "[$inst getName] is not placed"
  }
}
rule "every instance placed" $faults

# utilization
set used 0.0
foreach inst [concat $macros $cells $taps] {
  set used [expr { $used + [area [$inst getBBox]] }]
}
set utilization [expr { $used / [area $core] }]
set faults {}
if { abs($utilization - $::slice::utilization) > $::slice::utilization_tolerance } {
  lappend faults [format "utilization %.1f%%, planned %.1f%% +- %.1f" [expr { 100 * $utilization }] \
    [expr { 100 * $::slice::utilization }] [expr { 100 * $::slice::utilization_tolerance }]]
}
rule [format "utilization %.1f%% (cells, taps and macros over the core)" [expr { 100 * $utilization }]] $faults

# band order and orientation
set columns [dict create]
foreach inst $macros {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set found {}
foreach x [lsort -integer [dict keys $columns]] {
  set stack [lsort -command {apply {{a b} {expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }}}} [dict get $columns $x]]
  set first [lindex $stack 0]
  set faults {}
  foreach inst $stack {
    if { [[$inst getMaster] getName] ne [[$first getMaster] getName] || [$inst getOrient] ne [$first getOrient] } {
      lappend faults "column at [um $x] mixes masters or orientations"
    }
  }
  lappend found [list [[$first getMaster] getName] [llength $stack] [$first getOrient]]
}
set planned [lsearch -all -inline -not -exact $::slice::band channel]
set faults {}
if { $found ne $planned } {
  lappend faults "columns from the left: $found"
  lappend faults "planned: $planned"
}
rule "macro band order and orientation" $faults

# band along the bottom edge, stacked with the planned gap, with channels
# at least as wide as a tapped row and its halos between the pin edges
set faults {}
set previous ""
set stack_gap [ord::microns_to_dbu $::slice::stack_gap]
foreach x [lsort -integer [dict keys $columns]] {
  set stack [lsort -command {apply {{a b} {expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }}}} [dict get $columns $x]]
  set y [$core yMin]
  foreach inst $stack {
    if { [[$inst getBBox] yMin] != $y } {
      lappend faults "[$inst getName] at y [um [[$inst getBBox] yMin]], expected [um $y]"
    }
    set y [expr { [[$inst getBBox] yMax] + $stack_gap }]
  }
  set box [[lindex $stack 0] getBBox]
  if { $previous ne "" } {
    set gap [expr { [$box xMin] - [$previous xMax] }]
    set channel [expr { $::slice::tapped_row + 2 * $::slice::halo }]
    if { $gap != 0 && [ord::dbu_to_microns $gap] < $channel - 1e-3 } {
      lappend faults "channel of [um $gap] um at x [um [$previous xMax]], below $channel um"
    }
  }
  set previous $box
}
if { [llength $macros] > 0 } {
  set left [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
  set right [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
  if { $left != [$core xMin] || $right != [$core xMax] } {
    lappend faults "band spans [um $left] to [um $right], core [um [$core xMin]] to [um [$core xMax]]"
  }
}
rule "macro band flush with the core, channels wide enough" $faults

# keep-outs: no standard cell or tap within the halo of a macro
set halo [ord::microns_to_dbu $::slice::halo]
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr { [$box xMin] - $halo }]
  set y0 [expr { [$box yMin] - $halo }]
  set x1 [expr { [$box xMax] + $halo }]
  set y1 [expr { [$box yMax] + $halo }]
  foreach inst [concat $cells $taps] {
    set cell [$inst getBBox]
    if { [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0 } {
      lappend faults "[$inst getName] within $::slice::halo um of [$macro getName]"
    }
  }
}
rule "macro keep-outs of $::slice::halo um" $faults

# nothing routes across a macro below M5: the LEF obstructs M1 to M4
set faults {}
foreach master [lsort -unique [lmap inst $macros { $inst getMaster }]] {
  foreach layer {M1 M2 M3 M4} {
    set covered 0.0
    foreach obstruction [$master getObstructions] {
      if { [[$obstruction getTechLayer] getName] eq $layer } {
        set covered [expr { $covered + double([$obstruction getDX]) * [$obstruction getDY] }]
      }
    }
    if { $covered < 0.95 * [$master getWidth] * [$master getHeight] } {
      lappend faults "[$master getName] leaves [format %.0f [expr { 100 - 100 * $covered / ([$master getWidth] * [$master getHeight]) }]]% of $layer open"
    }
  }
}
rule "macros obstruct M1 to M4" $faults

# pin sides and layers
proc side_of { bterm } {
  global die
  set box [$bterm getBBox]
  if { [$box xMin] == [$die xMin] } { return left }
  if { [$box xMax] == [$die xMax] } { return right }
  if { [$box yMin] == [$die yMin] } { return bottom }
  if { [$box yMax] == [$die yMax] } { return top }
  return inside
}

proc pin_layer { bterm } {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set want ""
  foreach { side patterns } [list left $::slice::left_pins right $::slice::right_pins] {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set want $side
      }
    }
  }
  if { $want eq "" } {
    lappend faults "$name has no planned side"
    continue
  }
  set side [side_of $bterm]
  if { $side ne $want } {
    lappend faults "$name is on the $side edge, planned $want"
  }
  if { [pin_layer $bterm] ne $::slice::pin_layer } {
    lappend faults "$name is on [pin_layer $bterm], planned $::slice::pin_layer"
  }
}
rule "$signal_pins signal pins on their planned edges, on $::slice::pin_layer" $faults

set faults {}
set clock [$block findBTerm $::slice::clock_pin]
if { $clock eq "NULL" } {
  lappend faults "no $::slice::clock_pin pin"
} else {
  set box [$clock getBBox]
  set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set pitch [[$tech findLayer $::slice::pin_layer] getPitch]
  if { abs($centre - $middle) > $pitch } {
    lappend faults "$::slice::clock_pin at [um $centre] um, mid-height [um $middle] um"
  }
}
rule "clock pin at mid-height of the right edge" $faults

# routing layers
proc level { name } {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set faults {}
if { $::env(MAX_ROUTING_LAYER) ne $::slice::max_routing_layer } {
  lappend faults "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), planned $::slice::max_routing_layer"
}
set top [level $::slice::max_routing_layer]
foreach bterm [$block getBTerms] {
  foreach layer [pin_layer $bterm] {
    if { [level $layer] > $top } {
      lappend faults "pin [$bterm getName] on $layer"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top } {
        lappend faults "[$net getName] has a wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    set layers [lsort -unique [concat {*}[lmap bterm [$net getBTerms] { pin_layer $bterm }]]]
    if { $layers ne $::slice::max_routing_layer } {
      lappend faults "supply [$net getName] has pins on {$layers}, planned $::slice::max_routing_layer"
    }
  }
}
rule "routing and pins up to $::slice::max_routing_layer, supply pins on $::slice::max_routing_layer" $faults

# scan chains from each scan input to a scan output
set flops {}
foreach inst $cells {
  if { [::scan::is_flop [$inst getMaster]] } {
    lappend flops $inst
  }
}
# the nets of a port's buffer tree
proc buffered_nets { net } {
  set found [list $net]
  for { set i 0 } { $i < [llength $found] } { incr i } {
    foreach iterm [[lindex $found $i] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master]) } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend found [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set faults {}
set enable [buffered_nets [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
foreach inst $flops {
  if { ![::scan::is_scan_master [[$inst getMaster] getName]] } {
    lappend faults "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
  } elseif { [[$inst findITerm SE] getNet] ni $enable } {
    lappend faults "[$inst getName] SE is not on $::env(SCAN_ENABLE)"
  }
}
rule "[llength $flops] flops are scan flops on $::env(SCAN_ENABLE)" $faults

set faults {}
set test_enable [buffered_nets [[$block findBTerm $::env(CLOCK_GATE_TEST_ENABLE)] getNet]]
set gates 0
foreach inst $cells {
  if { [string match "[lindex [split [lindex $::env(CLOCK_GATE_CELL) 0] _] 0]_*" [[$inst getMaster] getName]] } {
    incr gates
    if { [[$inst findITerm [lindex $::env(CLOCK_GATE_CELL) 2]] getNet] ni $test_enable } {
      lappend faults "[$inst getName] test enable is not on $::env(CLOCK_GATE_TEST_ENABLE)"
    }
  }
}
rule "$gates clock gates open with $::env(CLOCK_GATE_TEST_ENABLE)" $faults

# scan inputs and scan outputs that a net reaches, through buffers that
# placement repair may have put on the chain
proc scan_reach { net } {
  set loads {}
  set ports {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]] } {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SI" && [::scan::is_scan_master $master] } {
        lappend loads $inst
      } elseif { [string match BUF* $master] || [string match HB* $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $loads $ports]
}

set faults {}
set chains {}
set on_chain [dict create]
for { set k 0 } { [$block findBTerm "$::env(SCAN_IN)\[$k\]"] ne "NULL" } { incr k } {
  set net [[$block findBTerm "$::env(SCAN_IN)\[$k\]"] getNet]
  set length 0
  set end ""
  while { $net ne "NULL" } {
    lassign [scan_reach $net] loads ports
    if { [llength $ports] > 0 } {
      set end [lindex $ports 0]
      break
    }
    if { [llength $loads] != 1 } {
      lappend faults "chain $k: [$net getName] reaches [llength $loads] scan inputs after $length flops"
      break
    }
    set inst [lindex $loads 0]
    if { [dict exists $on_chain [$inst getName]] } {
      lappend faults "chain $k: [$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
      break
    }
    dict set on_chain [$inst getName] $k
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if { $end ne "" } {
    lappend chains [list $k $length $end]
  }
}
foreach inst $flops {
  if { ![dict exists $on_chain [$inst getName]] } {
    lappend faults "[$inst getName] is on no chain"
  }
}
if { [llength $chains] != $::slice::scan_chains } {
  lappend faults "[llength $chains] complete chains, planned $::slice::scan_chains"
}
rule "$::slice::scan_chains scan chains through every flop ([join [lmap chain $chains { lindex $chain 1 }] {, }] flops)" $faults

puts "$passes rules passed, [llength $failures] failed"
if { [llength $failures] > 0 } {
  utl::error FLW 960 "floorplan check failed: [join $failures {; }]"
}
