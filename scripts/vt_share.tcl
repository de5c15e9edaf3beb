# Run in sta with VT_LIBERTY, VT_NETLIST, VT_TOP, VT_BLOCKS and VT_LIMIT_PCT set.

foreach name {VT_LIBERTY VT_NETLIST VT_TOP VT_LIMIT_PCT} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "FAIL $name is not set"
    exit 1
  }
}
set top $::env(VT_TOP)
set limit $::env(VT_LIMIT_PCT)
set blocks [expr { [info exists ::env(VT_BLOCKS)] ? $::env(VT_BLOCKS) : {} }]

# the kit's timing groups from output pins
suppress_msg 1212

foreach file [concat $::env(VT_LIBERTY) $::env(VT_NETLIST)] {
  if { ![file readable $file] } {
    puts "FAIL $top: missing file $file"
    exit 1
  }
}
foreach file $::env(VT_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(VT_NETLIST)
link_design $top

# cells by threshold voltage
array set count {LVT 0 RVT 0 SLVT 0}
set macros 0
set block_count 0
set physical 0
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  set master [get_property $cell ref_name]
  set liberty_cell [get_property $cell liberty_cell]
  if { $liberty_cell eq "NULL" || $liberty_cell eq "" } {
    if { $master in $blocks } {
      incr block_count
    } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      incr physical
    } else {
      lappend unknown "[get_full_name $cell] ($master)"
    }
    continue
  }
  set library [get_name [get_property $liberty_cell library]]
  if { [regexp {^asap7sc7p5t_[A-Z]+_(LVT|RVT|SLVT)_} $library -> vt] } {
    incr count($vt)
  } elseif { [get_property $cell is_memory] || [get_property $cell is_macro] } {
    incr macros
  } else {
    lappend unknown "[get_full_name $cell] ($master from $library)"
  }
}

if { [llength $unknown] > 0 } {
  puts "FAIL $top: [llength $unknown] cells are neither kit cells, macros, blocks nor physical-only"
  foreach item [lrange $unknown 0 9] {
    puts "  $item"
  }
  exit 1
}

set cells [expr { $count(LVT) + $count(RVT) + $count(SLVT) }]
if { $cells == 0 } {
  puts "FAIL $top: no standard cells in $::env(VT_NETLIST)"
  exit 1
}
set share [expr { 100.0 * $count(SLVT) / $cells }]
puts [format "%s: %d cells, SLVT %d, LVT %d, RVT %d; left out %d macros, %d blocks, %d physical-only" \
  $top $cells $count(SLVT) $count(LVT) $count(RVT) $macros $block_count $physical]
if { $share > $limit } {
  puts [format "FAIL %s: SLVT share %.1f%% is above %s%%" $top $share $limit]
  exit 1
}
puts [format "PASS %s: SLVT share %.1f%%, limit %s%%" $top $share $limit]
