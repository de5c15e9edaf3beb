source [file join [file dirname [info script]] ../lib/clock.tcl]

set_wire_rc -clock -layer M5

namespace eval ::engine_clock {
  variable buffer BUFx12f_ASAP7_75t_L
  # The spine's delay chain has to track the trunk and the slice's tree,
  # whose wires keep their delay at every corner. A BUFx2 (RVT) chain halves
  # its delay from SS to FF, and a BUFx24 in SLVT only loses about a third.
  variable delay_buffer BUFx24_ASAP7_75t_SL
  variable trunk_gate ICGx5_ASAP7_75t_R

  proc centre { iterm } {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      utl::error FLW 950 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list $x $y]
  }

  proc pin_names { iterms } {
    return [lmap iterm $iterms { expr { "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } }]
  }

  # the gated trunk and the eight slice clock pins that it feeds
  proc trunk { } {
    set block [ord::get_db_block]
    set gates [lmap inst [$block getInsts] {
      expr { [string match u_trunk_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] ? $inst : [continue] }
    }]
    if { [llength $gates] != 1 } {
      utl::error FLW 951 "expected one trunk clock gate, found [llength $gates]"
    }
    set net [[[lindex $gates 0] findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { ![[[$iterm getInst] getMaster] isBlock] } {
        utl::error FLW 952 "the trunk feeds [[$iterm getInst] getName], which is not a slice"
      }
      lappend pins $iterm
    }
    if { [llength $pins] != 8 } {
      utl::error FLW 953 "the trunk feeds [llength $pins] slice clock pins, not 8"
    }
    return [list [lindex $gates 0] $net $pins]
  }

  # insert_buffer appends a number to the names that it is given
  proc insert { net loads x y name } {
    variable buffer
    set inst [sta::sta_to_db_inst [insert_buffer -net [$net getName] -load_pins [pin_names $loads] \
      -buffer_cell $buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net]]
    if { $inst eq "NULL" || $inst eq "" } {
      utl::error FLW 954 "trunk buffer $name was not inserted"
    }
    return $inst
  }

  proc output_net { inst } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        return [$iterm getNet]
      }
    }
  }

  # The slice clock pins sit at one place on each slice's spine edge, and the
  # right column is mirrored, so a row's two pins are symmetric about the
  # spine's centre line. The trunk runs up that line as a binary tree: one
  # buffer at the centre of the four rows, one at the centre of each pair of
  # rows and one at each row, which feeds the row's two slices. Every branch
  # of one level has the same length, so every pin is reached at one latency.
  proc build_trunk { } {
    lassign [trunk] gate net pins
    set rows {}
    set xs {}
    foreach iterm $pins {
      lassign [centre $iterm] x y
      lappend xs $x
      dict lappend rows $y $iterm
    }
    if { [dict size $rows] != 4 } {
      utl::error FLW 955 "slice clock pins stand on [dict size $rows] rows, not 4"
    }
    set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set ys [lsort -integer [dict keys $rows]]
    set middle [expr { ([lindex $ys 0] + [lindex $ys 3]) / 2 }]

    set root [insert $net $pins $x $middle trunk_root]
    set pairs {}
    foreach { lower upper } $ys half { 0 1 } {
      set loads [concat [dict get $rows $lower] [dict get $rows $upper]]
      lappend pairs [insert [output_net $root] $loads $x [expr { ($lower + $upper) / 2 }] trunk_pair_$half]
    }

    foreach y $ys row { 0 1 2 3 } {
      set pair [lindex $pairs [expr { $row / 2 }]]
      insert [output_net $pair] [dict get $rows $y] $x $y trunk_row_$row
    }
    utl::info FLW 956 "slice trunk built from [$gate getName] on x = [ord::dbu_to_microns $x] um"

    # The gate stands by the clock port, about 300 um below the trunk's
    # centre, and alone it drove that wire to the root with 341 ps of slew at
    # TT. Repeaters at most 100 um apart carry the clock up to the root.
    lassign [centre [$gate findITerm GCLK]] gate_x gate_y
    set length [ord::dbu_to_microns [expr { abs($x - $gate_x) + abs($middle - $gate_y) }]]
    set repeaters [expr { int(ceil($length / 100.0)) - 1 }]
    set load [$root findITerm A]
    for { set step $repeaters } { $step >= 1 } { incr step -1 } {
      set share [expr { double($step) / ($repeaters + 1) }]
      set repeater [insert $net [list $load] [expr { round($gate_x + $share * ($x - $gate_x)) }] \
        [expr { round($gate_y + $share * ($middle - $gate_y)) }] trunk_feed_$step]
      set load [$repeater findITerm A]
    }
    utl::info FLW 961 [format "%d repeaters over the %.0f um from the trunk gate to the root" $repeaters $length]

    # The RTL's gate is the smallest, and here it drives the whole trunk.
    variable trunk_gate
    $gate swapMaster [[ord::get_db] findMaster $trunk_gate]

    # The trunk gate is cut from the clock while the tree is built, so that
    # the tree builder neither balances it as a sink nor touches the trunk,
    # and it hangs on the clock port itself afterwards.
    ::clock_tree::hold_back [$gate findITerm CLK]
  }

  # the register behind the trunk gate's enable, through buffers and inverters
  proc enable_register { } {
    set gate [[ord::get_db_block] findInst u_trunk_gate.u_icg]
    if { $gate eq "NULL" } {
      utl::error FLW 960 "trunk gate u_trunk_gate.u_icg is missing"
    }
    set net [[$gate findITerm ENA] getNet]
    for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { [[$inst getMaster] isSequential] } {
        return $inst
      }
      set inputs [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
      if { [llength $inputs] != 1 } {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    utl::error FLW 960 "no register found behind the trunk gate's enable"
  }

  # mean arrival at the slices' registers: their clock pins plus the
  # insertion delay that the slice's timing view records
  proc slice_registers { corner } {
    set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == pqe_slice" *] -filter "name == core_clk"]
    set file [file join $::env(SLICE_VIEW_DIR) pqe_slice_$corner.latency]
    if { ![file exists $file] } {
      utl::error FLW 957 "$file with the slice's insertion delay is missing"
    }
    set channel [open $file]
    set latency [string trim [read $channel]]
    close $channel
    return [expr { [::clock_tree::mean_arrival $slice_pins $corner] + $latency }]
  }

  # the spine's registers, clock gates left out
  proc spine_registers { } {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
      set cell [get_property [$pin instance] ref_name]
      if { ![string match ICG* $cell] && $cell ne "pqe_slice" } {
        lappend pins $pin
      }
    }
    return $pins
  }

  proc worst_setup { pins } {
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $pins] 0]
    if { $path eq "" } {
      utl::error FLW 968 "no timed path to [get_full_name $pins]"
    }
    return [get_property $path slack]
  }

  proc delay_before { net loads name } {
    variable delay_buffer
    set driver [lindex [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
    if { $driver eq "" } {
      set box [[lindex [$net getBTerms] 0] getBBox]
      lassign [list [$box xCenter] [expr { [$box yMax] + 2000 }]] x y
    } else {
      lassign [centre $driver] x y
    }
    set inst [sta::sta_to_db_inst [insert_buffer -net [$net getName] -load_pins [pin_names $loads] \
      -buffer_cell $delay_buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net]]
    estimate_parasitics -placement
    return $inst
  }
}

::engine_clock::build_trunk

# The crossbar's and the walker's gates each drive a tree of their own. With
# the RTL's ICGx1 the crossbar's gate drove its tree at 229 ps of slew and
# 122 ps of delay at SS (run E7), which set the spine's registers, and the
# fetch ports' reference with them, behind the slices' registers.
foreach name { u_crossbar_gate.u_icg u_walker_gate.u_icg } {
  set gate [[ord::get_db_block] findInst $name]
  if { $gate eq "NULL" } {
    utl::error FLW 986 "clock gate $name is missing"
  }
  $gate swapMaster [[ord::get_db] findMaster $::engine_clock::trunk_gate]
}
::clock_tree::note_gates

# After the tree the spine's registers are delayed to meet the slices' own
# registers, which the trunk reaches first and the slice tree after it. The
# slice's insertion delay comes from its timing view's record.
proc ::clock_tree::after_tree { } {
  set block [ord::get_db_block]
  foreach corner { slow fast } {
    dict set target $corner [::engine_clock::slice_registers $corner]
  }
  set spine_pins [::engine_clock::spine_registers]

  # No buffer chain tracks the trunk's and the slice's wires exactly from SS
  # to FF. The spine is balanced at SS, where the fetch inputs' setup binds,
  # and the BUFx24 (SLVT) chain then leaves it about 20 ps ahead at FF, which
  # the slice's 60 ps input hold allowance covers.
  set root [$block findNet core_clk]
  for { set step 0 } { 1 } { incr step } {
    set slow_gap [expr { [dict get $target slow] - [::clock_tree::mean_arrival $spine_pins slow] }]
    set fast_gap [expr { [dict get $target fast] - [::clock_tree::mean_arrival $spine_pins fast] }]
    utl::info FLW 958 [format "spine registers %.1f ps (SS) and %.1f ps (FF) before the slices' registers" $slow_gap $fast_gap]
    if { $slow_gap < 5.0 } {
      break
    }
    if { $step == 40 } {
      utl::error FLW 959 [format "the spine's clock is still %.1f ps ahead after 40 buffers" $slow_gap]
    }
    set loads [lmap iterm [$root getITerms] {
      expr { [$iterm isInputSignal] && ![string match u_trunk_gate* [[$iterm getInst] getName]] ? $iterm : [continue] }
    }]
    ::engine_clock::delay_before $root $loads spine_delay_$step
  }

  # The gates' enable register is fed by the status of every slice, whose
  # logic takes most of a period, and the trunk gate hangs on the clock port,
  # about 850 ps ahead of the spine's registers, so the enable reaches it with
  # almost nothing left. The register's clock moves up its own branch of the
  # tree, as far as its input still meets setup. Repair then mends the long
  # wire to the gates, which it does far better than the status logic.
  set enable [::engine_clock::enable_register]
  set clock [$enable findITerm CLK]
  set enable_input [get_pins "[$enable getName]/D"]
  set gate_enables [get_pins {u_trunk_gate.u_icg/ENA u_crossbar_gate.u_icg/ENA u_walker_gate.u_icg/ENA}]
  set margin [expr { 2.0 * $::env(SETUP_SLACK_MARGIN) }]
  set best [$clock getNet]
  set tap $best
  while { 1 } {
    set driver [$tap getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set tap [[[$driver getInst] findITerm A] getNet]
    $clock disconnect
    $clock connect $tap
    estimate_parasitics -placement
    set before [::engine_clock::worst_setup $enable_input]
    set after [::engine_clock::worst_setup $gate_enables]
    utl::info FLW 962 [format "enable register on %s: %.1f ps to its input, %.1f ps to the gates" \
      [$tap getName] $before $after]
    if { $before < $margin } {
      break
    }
    set best $tap
  }
  $clock disconnect
  $clock connect $best
  estimate_parasitics -placement
  utl::info FLW 969 "[$enable getName] clocked from [$best getName]"
}

# The balance above is taken with the delay chain stacked where it was
# inserted. Legalizing it and the repairs after it left the spine's
# registers 65 ps after the slices' at SS (run E8), which the fetch inputs'
# budget pays for. Stages of the chain nearest the port are taken out
# again while the spine stays later than the slices by more than half a
# stage.
proc ::clock_tree::after_placement { } {
  set block [ord::get_db_block]
  set spine_pins [::engine_clock::spine_registers]
  set root [$block findNet core_clk]
  while { 1 } {
    set gap [expr { [::clock_tree::mean_arrival $spine_pins slow] - [::engine_clock::slice_registers slow] }]
    utl::info FLW 989 [format "spine registers %.1f ps after the slices' registers at SS once placed" $gap]
    set first ""
    foreach iterm [$root getITerms] {
      if { [$iterm isInputSignal] && [string match spine_delay_* [[$iterm getInst] getName]] } {
        set first [$iterm getInst]
      }
    }
    if { $first eq "" || $gap < 11.0 } {
      break
    }
    set output [[$first findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $root
      }
    }
    utl::info FLW 990 "[$first getName] taken out of the spine's delay chain"
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    estimate_parasitics -placement
  }
}
