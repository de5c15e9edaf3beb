# Run in sta from the project's root with the POWER_* settings in the
# environment (tests/power/rules.mk sets them).

proc fail { message } {
  puts "FAIL $message"
  exit 1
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

proc milliwatts { watts } {
  return [format %.3f [expr { 1000.0 * $watts }]]
}

foreach name {POWER_LIBERTY POWER_NETLISTS POWER_TOP POWER_SDC POWER_SCOPE POWER_LIMIT_PCT
              POWER_IDLE_VCD POWER_IDLE_LOG POWER_LOAD_VCD POWER_LOAD_LOG POWER_REPORTS} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
set top $::env(POWER_TOP)
set block [expr { [info exists ::env(POWER_BLOCK)] ? $::env(POWER_BLOCK) : "" }]
set top_spef [expr { [info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : "" }]
set block_spef [expr { [info exists ::env(POWER_BLOCK_SPEF)] ? $::env(POWER_BLOCK_SPEF) : "" }]
set reports $::env(POWER_REPORTS)
file mkdir $reports
file delete {*}[glob -nocomplain -directory $reports *.txt]

foreach file [concat $::env(POWER_LIBERTY) $::env(POWER_NETLISTS) $::env(POWER_SDC) \
                $top_spef $block_spef $::env(POWER_IDLE_VCD) $::env(POWER_LOAD_VCD)] {
  if { ![file readable $file] } {
    fail "missing file $file"
  }
}

# simulation windows
# Each run prints one line for its window, and the bench must have found no
# fault in the netlist up to its end.
set windows {idle load}
array set vcd [list idle $::env(POWER_IDLE_VCD) load $::env(POWER_LOAD_VCD)]
foreach window $windows {
  set log [expr { $window eq "idle" ? $::env(POWER_IDLE_LOG) : $::env(POWER_LOAD_LOG) }]
  set expected [expr { $window eq "idle" ? "idle" : "workload" }]
  if { ![file readable $log] } {
    fail "missing simulation log $log"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if { ![regexp {POWER window (\S+) from (\d+) to (\d+) ps, (\d+) bench errors, (\d+) disturbances} \
          $text -> name from to errors disturbances] } {
    fail "no window line in $log"
  }
  if { $name ne $expected } {
    fail "$log holds the $name window, not the $expected window"
  }
  if { $errors > 0 || $disturbances > 0 } {
    fail "$window run: $errors bench errors and $disturbances disturbances of the idle state in $log"
  }
  if { $to <= $from } {
    fail "$window run: empty window in $log"
  }
  set span($window) [format "%s window %.1f to %.1f ns" $name [expr { $from / 1000.0 }] [expr { $to / 1000.0 }]]
}

# libraries and netlists
# ASAP7's combinational libraries carry timing groups on output pins, which
# the reader skips with a warning for each.
suppress_msg 1212
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $top
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics
set blocks {}
if { $block ne "" } {
  set blocks [lsort -dictionary [lmap inst [get_cells -hierarchical -filter "ref_name == $block" *] {
    get_full_name $inst
  }]]
}
if { $top_spef eq "" } {
  puts "note: no parasitics for $top, so its wires add no load"
} else {
  read_spef $top_spef
}
if { $block ne "" && $block_spef eq "" } {
  puts "note: no parasitics for $block, so its wires add no load"
} elseif { $block ne "" } {
  foreach path $blocks {
    read_spef -path [string map {[ \\[ ] \\]} $path] $block_spef
  }
}

# Outputs that drive nothing are listed as unannotated too, so only drivers
# with a load count, on the levels that have parasitics.
set listed [captured { report_parasitic_annotation -report_unannotated }]
set unannotated {}
foreach line [split $listed \n] {
  if { [regexp {^Found \d+ (partially )?unannotated drivers\.$|^$} $line] } {
    continue
  }
  if { ![regexp {^ (\S.*)$} $line -> name] } {
    fail "unparsed line of the parasitics report: $line"
  }
  set in_block [expr { [lsearch -exact $blocks [string map {\\ ""} [lindex [split $name /] 0]]] >= 0 }]
  if { ($in_block && $block_spef eq "") || (!$in_block && $top_spef eq "") } {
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
if { [llength $unannotated] > 0 } {
  puts "FAIL [llength $unannotated] driven nets have no parasitics"
  foreach name [lrange $unannotated 0 9] {
    puts "  $name"
  }
  exit 1
}

# instances by level
set kit_cells {}
set macros {}
set unknown {}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  set liberty_cell [get_property $inst liberty_cell]
  if { $liberty_cell eq "NULL" || $liberty_cell eq "" } {
    lappend unknown "[get_full_name $inst] ([get_property $inst ref_name])"
    continue
  }
  set library [get_name [get_property $liberty_cell library]]
  if { [string match asap7sc7p5t_* $library] } {
    set level $top
    foreach path $blocks {
      if { [string first "$path/" [get_full_name $inst]] == 0 } {
        set level $block
        break
      }
    }
    lappend kit_cells [list $inst $level]
  } elseif { [get_property $inst is_memory] || [get_property $inst is_macro] } {
    lappend macros $inst
  } else {
    lappend unknown "[get_full_name $inst] ([get_property $inst ref_name] from $library)"
  }
}
if { [llength $unknown] > 0 } {
  puts "FAIL [llength $unknown] instances have no power model"
  foreach item [lrange $unknown 0 9] {
    puts "  $item"
  }
  exit 1
}
if { [llength $kit_cells] == 0 } {
  fail "no standard cells in $top"
}
set levels [list $top]
if { $block ne "" } {
  if { [llength $blocks] == 0 } {
    fail "no instance of $block in $top"
  }
  lappend levels $block
}

# power of each window
# Every read of a window must annotate every pin by itself, because an
# earlier read's activity would otherwise stay on pins that the later one
# misses.
set scene [sta::cmd_scene]
foreach window $windows {
  set text [captured { read_vcd -scope $::env(POWER_SCOPE) $vcd($window) }]
  if { ![regexp {Annotated (\d+) pin activities} $text -> annotated($window)] } {
    fail "no annotation count from read_vcd of $vcd($window)"
  }
  if { $annotated($window) == 0 } {
    fail "$window: no pin of $top found under $::env(POWER_SCOPE) in $vcd($window)"
  }
  set text [captured { report_activity_annotation -report_unannotated }]
  if { ![regexp -line {^vcd\s+(\d+)$} $text -> total] \
         || ![regexp -line {^unannotated\s+(\d+)$} $text -> missing] } {
    fail "unreadable activity annotation report for $vcd($window)"
  }
  set pins [expr { $total + $missing }]
  if { $missing > 0 || $annotated($window) != $pins } {
    set file [file join $reports unannotated_$window.txt]
    set channel [open $file w]
    puts $channel $text
    close $channel
    puts "FAIL $window: $annotated($window) of $pins pins annotated from $vcd($window), list in $file"
    set listed 0
    foreach line [split $text \n] {
      if { [regexp {^ (\S+)$} $line -> pin] && [incr listed] <= 10 } {
        puts "  $pin"
      }
    }
    exit 1
  }

  foreach level $levels {
    foreach part {internal switching leakage} {
      set power($window,$level,$part) 0.0
    }
  }
  foreach entry $kit_cells {
    lassign $entry inst level
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set power($window,$level,internal) [expr { $power($window,$level,internal) + $internal }]
    set power($window,$level,switching) [expr { $power($window,$level,switching) + $switching }]
    set power($window,$level,leakage) [expr { $power($window,$level,leakage) + $leakage }]
  }
  set power($window,macros) 0.0
  foreach inst $macros {
    set power($window,macros) [expr { $power($window,macros) + [lindex [sta::instance_power $inst $scene] 3] }]
  }
  set power($window,total) 0.0
  foreach level $levels {
    set power($window,$level) [expr { $power($window,$level,internal) + $power($window,$level,switching) \
                                        + $power($window,$level,leakage) }]
    set power($window,total) [expr { $power($window,total) + $power($window,$level) }]
  }
  set groups($window) [sta::design_power $scene]

  set channel [open [file join $reports power_$window.txt] w]
  puts $channel $span($window)
  puts $channel [captured { report_power }]
  close $channel
}

# summary
puts "activity: $pins pins, every one annotated in both windows"
puts "windows: $span(idle); $span(load)"
puts [format "%-34s %10s %10s" "standard-cell power at TT (mW)" idle "full load"]
foreach level $levels {
  foreach part {internal switching leakage} {
    puts [format "  %-32s %10s %10s" "$level $part" [milliwatts $power(idle,$level,$part)] \
            [milliwatts $power(load,$level,$part)]]
  }
}
puts [format "  %-32s %10s %10s" total [milliwatts $power(idle,total)] [milliwatts $power(load,total)]]
puts [format "  %-32s %10s %10s" "of which clock network" [milliwatts [lindex $groups(idle) 15]] \
        [milliwatts [lindex $groups(load) 15]]]
puts [format "  %-32s %10s %10s" "SRAM macros, left out" [milliwatts $power(idle,macros)] \
        [milliwatts $power(load,macros)]]

if { $power(load,total) <= 0.0 } {
  fail "no standard-cell power under full load"
}
set ratio [expr { 100.0 * $power(idle,total) / $power(load,total) }]
if { $ratio > $::env(POWER_LIMIT_PCT) } {
  fail [format "idle power %.1f%% of full load is above the limit of %s%%" $ratio $::env(POWER_LIMIT_PCT)]
}
puts [format "PASS idle power %.1f%% of full load, limit %s%%" $ratio $::env(POWER_LIMIT_PCT)]
