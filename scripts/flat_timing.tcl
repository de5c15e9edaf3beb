# Run in sta from the project's root, one mode and corner a session, with the
# FLAT_* settings in the environment (scripts/flat_timing.py sets them).

set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set failures {}

proc rule { name faults } {
  global failures
  if { [llength $faults] == 0 } {
    puts "PASS  $name"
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

proc captured { command } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    error $message
  }
  return $text
}

set case_kind ""
if { [info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne "" } {
  regexp -line {^# kind: (\S+)} [read [open $::env(FLAT_CASE)]] -> case_kind
  puts "Case $::env(FLAT_CASE), applied at $case_kind"
}

# libraries and netlists
# ASAP7's combinational libraries carry timing groups on output pins, which
# the reader skips with a warning for each.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# parasitics
set slices [lsort -dictionary [lmap inst [get_cells -filter "ref_name == pqe_slice" *] { get_full_name $inst }]]
set parasitics [list [list "" $::env(FLAT_SPEF)]]
foreach slice $slices {
  lappend parasitics [list [string map {[ \\[ ] \\]} $slice] $::env(FLAT_SLICE_SPEF)]
}
if { $case_kind eq "parasitics" } {
  source $::env(FLAT_CASE)
}
foreach entry $parasitics {
  lassign $entry path file
  if { $path eq "" } {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# Outputs that drive nothing (the tree's dummy loads, unread SRAM bits,
# unused input bits) are listed as unannotated too, so only drivers with a
# load count here.
set unannotated {}
set listed [captured { report_parasitic_annotation -report_unannotated }]
set section ""
set counted {}
foreach line [split $listed \n] {
  if { [regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count section] } {
    dict set counted $section $count
    dict set counted "$section listed" 0
    continue
  }
  if { $line eq "" || ([regexp {^  \S} $line] && $section ne "") } {
    continue
  }
  if { ![regexp {^ (\S.*)$} $line -> name] || ![dict exists $counted $section] } {
    error "report_parasitic_annotation: unparsed line '$line'"
  }
  dict incr counted "$section listed"
  if { $section ne "" } {
    lappend unannotated "partially: $name"
    continue
  }
  set driver [get_pins -quiet $name]
  if { [llength $driver] == 0 } {
    set driver [get_ports -quiet $name]
  }
  if { [llength $driver] == 0 || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1 } {
    lappend unannotated $name
  }
}
foreach section {"" "partially "} {
  if { ![dict exists $counted $section]
    || [dict get $counted $section] != [dict get $counted "$section listed"] } {
    error "report_parasitic_annotation: the counts and the lists of unannotated drivers differ"
  }
}
set expected [expr { $top eq "pqe_engine" ? 8 : 0 }]
rule "parasitics: $expected slice instances and every driven net annotated" [concat \
  [expr { [llength $slices] == $expected ? {} : [list "[llength $slices] slice instances"] }] \
  [lmap name $unannotated { string cat "not annotated: $name" }]]

# constraints
set ::clock_tree_built 1
source $::env(FLAT_SDC)
if { $top eq "pqe_engine" } {
  # The engine's constraints time each slice by its Liberty model and leave
  # the SRAMs' derate to the slice's own constraints, which are not read here.
  set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}
if { $mode eq "shift" } {
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
  # would leave every register behind a gate untimed in shift. The gates are
  # open in shift either way, so their SE pins are taken as 0.
  suppress_msg 1521
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  if { [llength $gates] } {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
}
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if { $case_kind eq "constraints" } {
  source $::env(FLAT_CASE)
}

# constraint coverage
set report [captured { check_setup -verbose -unconstrained_endpoints -no_clock -loops \
  -no_input_delay -no_output_delay -generated_clocks }]
set stream [open $out/check_setup.txt w]
puts $stream $report
close $stream
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained
set holes {}
foreach line [split $report \n] {
  if { [regexp {^Warning: There (are|is) } $line] } {
    lappend holes $line
  } elseif { ![regexp {^(\s.*)?$} $line] } {
    error "check_setup: unparsed line '$line'"
  }
}
rule "constraints: no unconstrained endpoint, unclocked register, loop or unconstrained port" $holes

# slack
set paths $::env(FLAT_PATHS)
set summary [open $out/summary.txt w]
puts $summary "top $top"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "unconstrained $unconstrained"
foreach {check delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set violations [sta::endpoint_violation_count $delay]
  puts $summary [format "%s_wns %.1f" $check $worst]
  puts $summary [format "%s_tns %.1f" $check $total]
  puts $summary "${check}_violations $violations"

  report_checks -path_delay $delay -group_path_count $paths -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 -no_line_splits > $out/$check.rpt
  report_checks -path_delay $delay -group_path_count $paths -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1 -no_line_splits > $out/${check}_endpoints.txt

  set faults {}
  if { $worst < 0 } {
    lappend faults [format "WNS %.1f ps, TNS %.1f ps, %d endpoints" $worst $total $violations]
  }
  rule "$check slack at $corner" $faults
}

# clock arrival at the port registers
# Each register's figure is the late arrival of its active edge, derates
# included, at the clock pin.
set registers {}
foreach inst [all_registers] {
  if { ![string match ICG* [get_property $inst ref_name]] } {
    dict set registers [get_full_name $inst] $inst
  }
}

set arrivals {}
proc arrival { inst } {
  global arrivals
  set name [get_full_name $inst]
  if { [dict exists $arrivals $name] } {
    return [dict get $arrivals $name]
  }
  set found {}
  foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
    foreach edge [get_timing_edges -from $pin] {
      if { [$edge role] ne "Reg Clk to Q" } {
        continue
      }
      set sense [[lindex [$edge timing_arcs] 0] from_edge_name]
      foreach clock [get_property $pin clocks] {
        set found [list [get_name $clock] [get_property $pin arrival_max_$sense]]
      }
      break
    }
  }
  dict set arrivals $name $found
  return $found
}

# registers that a pin's fanout reaches, or that reach it
proc registers_by { way object } {
  global registers
  if { $way eq "fanout" } {
    set pins [get_fanout -from $object -endpoints_only -flat -trace_arcs enabled]
  } else {
    set pins [get_fanin -to $object -startpoints_only -flat -trace_arcs enabled]
  }
  set found {}
  foreach pin $pins {
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if { [dict exists $registers $name] } {
      dict set found $name $inst
    }
  }
  return $found
}

# An input bit that nothing reads ends at a dangling buffer output, if at all.
proc unused { pin } {
  if { [get_property $pin direction] ne "input" } {
    return 0
  }
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    if { [get_property $end is_port] || [get_property $end direction] eq "input" } {
      return 0
    }
  }
  return 1
}

# top-level ports, without clocks, static inputs and unused input bits
set groups {}
set bare_ports {}
set static {^(core_clk|reg_clk|test_mode|scan_en)$}
foreach port [concat [all_inputs] [all_outputs]] {
  if { [regexp $static [get_name $port]] || [unused $port] } {
    continue
  }
  set way [expr { [get_property $port direction] eq "input" ? "fanout" : "fanin" }]
  set found [registers_by $way $port]
  if { [dict size $found] == 0 } {
    lappend bare_ports [get_name $port]
  }
  dict for {name inst} $found {
    dict set groups "$top ports" $name $inst
  }
}

# A slice's own insertion counts from the output of the spine's driver of its
# core_clk pin, so it includes the spine's last wire. A slice timed on its own
# counts from the clock's edge at its port, with the port's driving cell.
if { $top eq "pqe_engine" } {
  set entries {}
  foreach slice $slices {
    set escaped [string map {[ \\[ ] \\]} $slice]
    set net [get_nets -of_objects [get_pins $escaped/core_clk]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    regexp {\[(\d+)\]} $slice -> index
    lappend entries "slice $index" $escaped/ [get_property $driver arrival_max_rise]
  }
} else {
  set entries [list "slice" "" 0.0]
}

# Registers inside a slice are found from its side of each pin: the fanout of
# an input, and the fanin of the net that drives an output, which also serves
# outputs that the spine leaves open. The spine's registers are found from
# the other side.
set insertion {}
set bare_pins {}
foreach {slice prefix start} $entries {
  set pins [expr { $prefix eq "" ? [concat [all_inputs] [all_outputs]] : [get_pins $prefix*] }]
  foreach pin $pins {
    set name [get_name $pin]
    if { [regexp $static $name] || [unused $pin] } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      set inside [registers_by fanout $pin]
      set outside [expr { $prefix eq "" ? {} : [registers_by fanin $pin] }]
    } else {
      set inside {}
      set drivers [expr { $prefix eq "" ? $pin : [get_pins -of_objects [get_nets $prefix$name] -filter "direction == output"] }]
      foreach driver $drivers {
        set inside [dict merge $inside [registers_by fanin $driver]]
      }
      set outside [expr { $prefix eq "" ? {} : [registers_by fanout $pin] }]
    }
    set own [string map {\\ {}} $prefix]
    set inside [dict filter $inside script {register inst} { expr { $own eq "" || [string first $own $register] == 0 } }]
    if { [dict size $inside] == 0 } {
      lappend bare_pins "$slice $name"
    }
    dict for {register inst} $inside {
      if { $prefix ne "" } {
        dict set groups "slice ports" $register $inst
        dict set groups "$slice ports" $register $inst
      }
      if { [string match fetch_* $name] } {
        lassign [arrival $inst] clock time
        dict set insertion $slice $register [expr { $clock eq "" ? "unclocked" : $time - $start }]
      }
    }
    dict for {register inst} $outside {
      dict set groups "spine at slice pins" $register $inst
    }
  }
}

dict for {name inst} $registers {
  dict set groups "all registers" $name $inst
}

# one row for each group and clock
set stream [open $out/clock_registers.txt w]
set table [open $out/clock.txt w]
puts $table [format "%-9s %-6s %-6s %-20s %9s %7s %7s %7s %7s" \
  clock mode corner group registers mean min max spread]
foreach group [lsort -dictionary [dict keys $groups]] {
  set times {}
  dict for {name inst} [dict get $groups $group] {
    lassign [arrival $inst] clock time
    if { $clock eq "" } {
      continue
    }
    dict lappend times $clock $time
    if { $group ne "all registers" && ![string match "slice *" $group] } {
      puts $stream [format "%-9s %-20s %8.1f  %s" $clock $group $time $name]
    }
  }
  foreach clock [lsort [dict keys $times]] {
    set values [dict get $times $clock]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set row [format "%-9s %-6s %-6s %-20s %9d %7.1f %7.1f %7.1f %7.1f" \
      $clock $mode $corner $group [llength $values] $mean $low $high [expr { $high - $low }]]
    puts $table $row
    puts $summary "clock $row"
  }
}
close $stream

# own insertion to the fetch registers
# Bruchsala-PQE specification, Timing budgets: held to 350 ps at SS.
set insertion_limit 350.0
set faults {}
foreach {slice prefix start} $entries {
  if { ![dict exists $insertion $slice] } {
    lappend faults "$slice: no fetch register found"
    continue
  }
  set values {}
  dict for {register time} [dict get $insertion $slice] {
    if { $time eq "unclocked" } {
      lappend faults "$slice: fetch register $register has no clock"
    } else {
      lappend values $time
    }
  }
  if { [llength $values] == 0 } {
    continue
  }
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set row [format "%-8s %-6s %-6s %4d registers, mean %6.1f, max %6.1f ps" \
    $slice $mode $corner [llength $values] $mean $high]
  puts $table "fetch insertion $row"
  puts $summary "insertion $row"
  if { $corner eq "slow" && $high > $insertion_limit } {
    lappend faults [format "%s: %.1f ps to its fetch registers, over %.0f" $slice $high $insertion_limit]
  }
}
if { [llength $bare_ports] } {
  puts $table "ports with no register: [lsort -dictionary $bare_ports]"
  puts $summary "bare_ports [lsort -dictionary $bare_ports]"
}
close $table
rule "insertion to the fetch registers within [format %.0f $insertion_limit] ps at slow" $faults
rule "every slice pin registered inside the slice" $bare_pins

foreach failure $failures {
  puts $summary "fail $failure"
}
puts $summary "complete"
close $summary
puts "flat timing $top $mode $corner: [llength $failures] rules failed"
