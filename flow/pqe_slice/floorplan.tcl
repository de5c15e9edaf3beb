source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# macros of each master, in instance name order
set free [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if { [[$inst getMaster] isBlock] } {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# equal channels fill the core width left by the macro columns, so the
# last column ends flush with the core edge
set channels [llength [lsearch -all -exact $::slice::band channel]]
set spare [expr { [$core dx] - [ord::microns_to_dbu [::slice::macro_columns_width]] }]
set channel [expr { $spare / $channels }]
set first_channel [expr { $spare - ($channels - 1) * $channel }]
puts [format "Macro band: %d channels of %.3f um" $channels [ord::dbu_to_microns $channel]]

# band along the bottom edge, columns stacked upwards from the core edge
set x [$core xMin]
set width $first_channel
foreach column $::slice::band {
  if { $column eq "channel" } {
    set x [expr { $x + $width }]
    set width $channel
    continue
  }
  lassign $column name count orient
  set master [::slice::master $name]
  set y [$core yMin]
  for { set i 0 } { $i < $count } { incr i } {
    set insts [dict get $free $name]
    if { [llength $insts] == 0 } {
      utl::error FLW 942 "the band has more $name columns than the netlist has macros"
    }
    set inst [lindex $insts 0]
    dict set free $name [lrange $insts 1 end]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "  %-32s %-20s %s at %.3f %.3f" [$inst getName] $name $orient \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set y [expr { $y + [$master getHeight] + [ord::microns_to_dbu $::slice::stack_gap] }]
  }
  set x [expr { $x + [$master getWidth] }]
}

dict for { name insts } $free {
  if { [llength $insts] > 0 } {
    utl::error FLW 943 "[llength $insts] $name macros have no place in the band"
  }
}
if { $x != [$core xMax] } {
  utl::error FLW 944 "macro band ends at [ord::dbu_to_microns $x] um, core at [ord::dbu_to_microns [$core xMax]] um"
}
