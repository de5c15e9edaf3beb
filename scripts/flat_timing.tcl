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

# path groups and the parent lookup path, func mode of the engine only
proc slice_pins { pattern direction } {
  global slices
  set found {}
  foreach slice $slices {
    foreach pin [get_pins [string map {[ \\[ ] \\]} $slice]/*] {
      if { [get_property $pin direction] eq $direction && [regexp $pattern [get_name $pin]] } {
        lappend found $pin
      }
    }
  }
  return $found
}

proc registers_named { pattern } {
  global registers
  return [dict values [dict filter $registers script {name inst} { regexp $pattern $name }]]
}

# data inputs of registers and SRAMs, scan inputs left out
proc data_pins { insts } {
  set found {}
  foreach inst $insts {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if { ![get_property $pin is_clock] && [get_name $pin] ni {SI SE} } {
        lappend found $pin
      }
    }
  }
  return $found
}

# The next search frees the path ends of the last one, so each query's ends
# are read, and its worst path reported, before the next query runs.
proc group_paths { queries delay } {
  set slacks {}
  set worst ""
  set report ""
  foreach query $queries {
    set ends [find_timing_paths {*}$query -path_delay $delay -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if { ![dict exists $slacks $pin] || $slack < [dict get $slacks $pin] } {
        dict set slacks $pin $slack
      }
    }
    if { [llength $ends] && ($worst eq "" || [get_property [lindex $ends 0] slack] < $worst) } {
      set worst [get_property [lindex $ends 0] slack]
      set report [captured { sta::report_path_ends [list [lindex $ends 0]] }]
    }
  }
  return [list $slacks $worst $report]
}

proc lookup_stage { names } {
  global lookup_stages
  set found {}
  foreach {pattern label} $lookup_stages {
    if { [lsearch -regexp $names $pattern] >= 0 } {
      lappend found $label
    }
  }
  return [join $found " and "]
}

if { $top eq "pqe_engine" && $mode eq "func" } {
  # worst path format
  set report_options {-format full -fields {fanout} -digits 1 -no_line_splits}
  sta::parse_report_path_options report_checks report_options full 1

  # groups by the pins and registers where their paths start and end
  set entry [registers_named {^u_crossbar\.entry_}]
  set queues [registers_named {^u_crossbar\.(g_input\[\d+\]\.|head_target\[)}]
  set lanes [registers_named {^u_crossbar\.xbar_in_}]
  set path_groups [list \
    spine_to_slice "spine to slice" \
      [list [list -through [slice_pins {^(xbar_in_|xbar_out_|lookup_|ctrl_)} input]]] \
    slice_to_spine "slice to spine" \
      [list [list -through [slice_pins {^(xbar_out_|xbar_in_|lookup_|stat_)} output]]] \
    crossbar_input "crossbar, slice to input registers" \
      [list [list -through [slice_pins {^xbar_out_(valid|data)} output] -to [data_pins $entry]]] \
    crossbar_queue "crossbar, input registers to queues" \
      [list [list -from $entry -to [data_pins $queues]]] \
    crossbar_output "crossbar, queues to output registers" \
      [list [list -from $queues -to [data_pins $lanes]]] \
    crossbar_slice "crossbar, output registers to slice" \
      [list [list -from $lanes -through [slice_pins {^xbar_in_(valid|data)} input]]] \
    fetch_ports "fetch ports" \
      [list [list -from [get_ports -quiet -filter "direction == input" fetch_*] -through [slice_pins {^fetch_} input]] \
        [list -through [slice_pins {^fetch_} output] -to [get_ports -quiet -filter "direction == output" fetch_*]]] \
    register_port "register port" \
      [list [list -from [get_clocks -quiet reg_clk]] [list -to [get_clocks -quiet reg_clk]]]]
  set crossbar_stages {crossbar_input crossbar_queue crossbar_output crossbar_slice}

  set faults {}
  set results {}
  set labels {crossbar "slice to slice through the crossbar"}
  foreach {key label queries} $path_groups {
    dict set labels $key $label
    # an empty list after -from, -through or -to would leave that end open
    set empty {}
    foreach query $queries {
      foreach {option objects} $query {
        if { [llength $objects] == 0 } {
          lappend empty $option
        }
      }
    }
    if { [llength $empty] } {
      lappend faults "$label: nothing matches [join [lsort -unique $empty] {, }]"
      continue
    }
    foreach {check delay} {setup max hold min} {
      dict set results $key $check [group_paths $queries $delay]
    }
  }

  # the crossbar as a whole, from its stages, which end on different registers
  foreach check {setup hold} {
    set slacks {}
    set worst ""
    set report ""
    foreach key $crossbar_stages {
      if { ![dict exists $results $key $check] } {
        continue
      }
      lassign [dict get $results $key $check] stage_slacks stage_worst stage_report
      set slacks [dict merge $slacks $stage_slacks]
      if { $stage_worst ne "" && ($worst eq "" || $stage_worst < $worst) } {
        set worst $stage_worst
        set report "Stage: [dict get $labels $key]\n\n$stage_report"
      }
    }
    dict set results crossbar $check [list $slacks $worst $report]
  }

  set table [open $out/groups.txt w]
  puts $table [format "%-38s %-6s %9s %8s %7s" group check endpoints worst failing]
  foreach key {spine_to_slice slice_to_spine crossbar crossbar_input crossbar_queue crossbar_output
    crossbar_slice fetch_ports register_port} {
    if { ![dict exists $results $key] } {
      continue
    }
    foreach check {setup hold} {
      lassign [dict get $results $key $check] slacks worst report
      set failing 0
      dict for {pin slack} $slacks {
        incr failing [expr { $slack < 0 }]
      }
      if { [dict size $slacks] == 0 } {
        lappend faults "[dict get $labels $key]: no timed $check path"
        set worst ""
      } else {
        set worst [format %.1f $worst]
      }
      puts $table [format "%-38s %-6s %9d %8s %7d" [dict get $labels $key] $check [dict size $slacks] $worst $failing]
      puts $summary "group $key $check [dict size $slacks] [expr { $worst eq {} ? {-} : $worst }] $failing [dict get $labels $key]"
      set stream [open $out/path_${key}_$check.rpt w]
      puts -nonewline $stream $report
      close $stream
    }
  }
  close $table
  rule "path groups: every group and crossbar stage has timed paths" $faults

  # parent lookup path
  # Each slice's path is traced from the walker's issue registers one
  # register stage at a time, through the registers that carry the lookup by
  # their RTL names, until the walker's capture register.
  # Bruchsala-PQE specification, Parent lookup timing: at most 8.
  set lookup_limit 8
  puts $summary "lookup_limit $lookup_limit"
  set lookup_stages {
    {^u_path_walker\.lookup_req_} "walker issue"
    {\.u_row\.lookup_req_} "row request"
    {/lookup_req_[a-z_]+_q[\[$]} "slice request"
    {/g_parent\[\d+\]\.u_ram\.} "parent SRAM"
    {/u_lookup\.read_} "lookup read"
    {/u_lookup\.response_} "lookup response"
    {/lookup_rsp_} "slice response"
    {\.u_row\.spine_lookup_rsp_} "row response"
    {^u_path_walker\.(current|path_write_vertex)\[} "walker capture"
  }
  set faults {}
  set counts {}
  set table [open $out/lookup.txt w]
  foreach slice $slices {
    regexp {\[(\d+)\]} $slice -> index
    set own "g_slice\[$index\]."
    set issue "^u_path_walker\\.lookup_req_(side|index\\\[|valid\\\[$index\\\])"
    set frontier [dict filter $registers script {name inst} { regexp $issue $name }]
    set visited $frontier
    set step 0
    set reached 0
    while { !$reached && [dict size $frontier] && $step < 2 * $lookup_limit } {
      incr step
      set outputs {}
      foreach inst [dict values $frontier] {
        lappend outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
      }
      set next {}
      set ends {}
      foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
        if { [get_property $pin is_port] || [get_name $pin] in {SI SE} } {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if { [dict exists $visited $name] || ![dict exists $registers $name] || [lookup_stage [list $name]] eq ""
          || !([string first $own $name] == 0 || [string match u_path_walker.* $name]) } {
          continue
        }
        dict set next $name [dict get $registers $name]
        lappend ends $pin
      }
      set from [lookup_stage [dict keys $frontier]]
      if { [dict size $next] == 0 } {
        lappend faults "slice $index: no lookup register follows $from (stage $step)"
        set frontier {}
        break
      }
      set to [lookup_stage [dict keys $next]]
      set figures {}
      foreach {check delay} {setup max hold min} {
        set found [find_timing_paths -from [dict values $frontier] -to $ends -path_delay $delay -sort_by_slack \
          -group_path_count 1 -endpoint_path_count 1]
        if { [llength $found] == 0 } {
          lappend faults "slice $index: stage $step ($from to $to) has no timed $check path"
          lappend figures -
          continue
        }
        set end [lindex $found 0]
        lappend figures [format %.1f [get_property $end slack]]
        puts $table [format "slice %d stage %d %-5s %8.1f  %s -> %s" $index $step $check [get_property $end slack] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
      puts $summary "lookup_stage $index $step [join $figures] $from to $to"
      set visited [dict merge $visited $next]
      set frontier $next
      set reached [expr { [lsearch -glob [dict keys $next] u_path_walker.*] >= 0 }]
    }
    if { $reached } {
      dict set counts $index $step
      puts $summary "lookup_count $index $step"
    } elseif { [dict size $frontier] } {
      lappend faults "slice $index: no walker capture within $step stages"
    }
  }
  close $table

  # every slice takes as many stages as most of them do
  set tally {}
  dict for {index count} $counts {
    dict incr tally $count
  }
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
  dict for {index count} $counts {
    if { $count != $common } {
      lappend faults "slice $index: $count stages from issue to capture, against $common in the other slices"
    }
  }
  if { $common ne "" && $common > $lookup_limit } {
    lappend faults "$common stages from issue to capture, over $lookup_limit"
  }
  if { [dict size $counts] == 0 } {
    lappend faults "no slice's lookup reaches the walker's capture register"
  }
  rule "parent lookup: every stage traced and timed, the same count in every slice, at most $lookup_limit" $faults
}

foreach failure $failures {
  puts $summary "fail $failure"
}
puts $summary "complete"
close $summary
puts "flat timing $top $mode $corner: [llength $failures] rules failed"
