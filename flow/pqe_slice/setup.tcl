source [file join [file dirname [info script]] ../lib/scan.tcl]

namespace eval ::slice {
  # Die edges and macro rows sit on a 2.16 um grid: 8 rows of 0.27, 45 M4
  # tracks of 0.048 and 40 sites of 0.054, the same grid as the engine's.
  variable grid 2.16
  variable utilization 0.54
  variable utilization_tolerance 0.03
  variable halo $::env(MACRO_ROWS_HALO_X)

  # The core stops short of the die edges. pdngen drops the vias of a rail on
  # the top or bottom edge, and makes a pin of every rail end on the left and
  # right edges.
  variable margin_x 1.08
  variable margin_y 2.16

  # The stock tapcell leaves rows shorter than this beside a macro without
  # taps, so a channel holds at least one such row between its halos.
  variable tapped_row 14.0

  # A channel carries the nets of the two pin edges that face it. About half
  # of them leave it, on M3 and M5, using half of the vertical tracks.
  variable escape_share 0.5
  variable track_use 0.5

  # Stacked macros stand one grid step apart. Abutted, the top read data pin
  # of the lower FIFO and the bottom pin of the upper one left the router no
  # legal M4 access, and the same spacing fault came back at that corner.
  variable stack_gap 2.16

  # macro band along the bottom edge, from the fetch side to the spine side:
  # {master count orientation} for a column, channel for a logic channel
  variable band {
    {fakeram_256x64 2 MY}
    channel
    {fakeram_256x128 1 R0}
    {fakeram_256x128 1 MY}
    channel
    {fakeram_256x128 1 R0}
    {fakeram_256x128 1 MY}
    channel
    {fakeregfile_128x64 1 R0}
  }

  # pins
  variable pin_layer M4
  variable left_pins {fetch_*}
  variable right_pins {core_clk core_rst_n test_mode scan_en scan_in* scan_out*
    xbar_* lookup_* ctrl_* stat_*}
  variable clock_pin core_clk

  variable scan_chains 2
  variable max_routing_layer M5

  proc snap { value } {
    variable grid
    return [expr { ceil($value / $grid - 1e-6) * $grid }]
  }

  proc master { name } {
    set master [[ord::get_db] findMaster $name]
    if { $master eq "NULL" } {
      utl::error FLW 940 "macro $name is not loaded"
    }
    return $master
  }

  proc signal_pins { master } {
    return [llength [lmap mterm [$master getMTerms] {
      expr { [$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm }
    }]]
  }

  # the pins that a column turns toward the channel on its left or right
  proc facing_pins { column side } {
    lassign $column name count orient
    set facing [expr { $orient eq "MY" ? "right" : "left" }]
    if { $facing ne $side } {
      return 0
    }
    return [expr { $count * [signal_pins [master $name]] }]
  }

  proc channel_widths { } {
    variable band
    variable halo
    variable tapped_row
    variable escape_share
    variable track_use
    set tech [[ord::get_db] getTech]
    set tracks_per_um 0
    foreach layer {M3 M5} {
      set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
      set tracks_per_um [expr { $tracks_per_um + 1.0 / $pitch }]
    }
    set widths {}
    for { set i 0 } { $i < [llength $band] } { incr i } {
      if { [lindex $band $i] ne "channel" } {
        continue
      }
      set pins [expr { [facing_pins [lindex $band [expr { $i - 1 }]] right]
        + [facing_pins [lindex $band [expr { $i + 1 }]] left] }]
      set escape [expr { $pins * $escape_share / ($tracks_per_um * $track_use) }]
      set rows [expr { $tapped_row + 2 * $halo }]
      lappend widths [expr { max($escape, $rows) }]
      puts [format "Channel %d: %d pins, %.1f um to escape, %.1f um for tapped rows" \
        [llength $widths] $pins $escape $rows]
    }
    return $widths
  }

  proc macro_columns_width { } {
    variable band
    set width 0
    foreach column $band {
      if { $column ne "channel" } {
        set width [expr { $width + [ord::dbu_to_microns [[master [lindex $column 0]] getWidth]] }]
      }
    }
    return $width
  }

  proc stack_height { name count } {
    variable stack_gap
    return [expr { $count * [ord::dbu_to_microns [[master $name] getHeight]] + ($count - 1) * $stack_gap }]
  }

  # height of one macro column of the band, by its index among the columns
  proc column_height { index } {
    variable band
    set columns [lsearch -all -inline -not -exact $band channel]
    lassign [lindex $columns $index] name count
    return [stack_height $name $count]
  }

  proc band_height { } {
    variable band
    set height 0
    foreach column $band {
      if { $column ne "channel" } {
        lassign $column name count
        set height [expr { max($height, [stack_height $name $count]) }]
      }
    }
    return $height
  }

  # Core area from the netlist: standard cells with every flop at its scan
  # twin's size, macros, and the taps of the stock tapcell.
  proc size_core { } {
    variable utilization
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
      if { [$master isBlock] } {
        set macros [expr { $macros + $area }]
        continue
      }
      set twin [::scan::twin_name [$master getName]]
      if { $twin ne "" } {
        set twin [$db findMaster $twin]
        set area [expr { [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] }]
      }
      set cells [expr { $cells + $area }]
    }

    set width [snap [expr { [macro_columns_width] + [tcl::mathop::+ {*}[channel_widths]] }]]
    set tap [$db findMaster $::env(TAP_CELL_NAME)]
    set tap_area [expr { [ord::dbu_to_microns [$tap getWidth]] * [ord::dbu_to_microns [$tap getHeight]] }]
    set taps_per_row [expr { 2 + ceil($width / 25.0) }]
    set row_height [ord::dbu_to_microns [$tap getHeight]]
    set height [snap [expr { ($cells + $macros) / ($utilization * $width) }]]
    set taps [expr { $height / $row_height * $taps_per_row * $tap_area }]
    set height [snap [expr { ($cells + $macros + $taps) / ($utilization * $width) }]]
    set minimum [snap [expr { [band_height] + 10 * $::slice::grid }]]
    if { $height < $minimum } {
      utl::warn FLW 941 "core height $height um raised to $minimum um for the logic band"
      set height $minimum
    }

    puts [format "Core %.2f x %.2f um: cells %.0f, macros %.0f, taps %.0f um2, utilization %.1f%%" \
      $width $height $cells $macros $taps \
      [expr { 100 * ($cells + $macros + $taps) / ($width * $height) }]]
    variable margin_x
    variable margin_y
    set ::env(DIE_AREA) [list 0 0 [expr { $width + 2 * $margin_x }] [expr { $height + 2 * $margin_y }]]
    set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $width + $margin_x }] [expr { $height + $margin_y }]]
  }
}

# the core is sized once, ahead of initialize_floorplan
if { [[[ord::get_db_block] getDieArea] dx] == 0 } {
  ::slice::size_core
}
