namespace eval ::scan {
  # SCAN_CELL_MAP pairs a flop prefix with its scan twin, and the threshold
  # voltage suffix is carried over (DFFHQNx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_L).
  proc twin_name { master_name } {
    foreach { plain scan } $::env(SCAN_CELL_MAP) {
      if { [string match $plain* $master_name] } {
        return $scan[string range $master_name [string length $plain] end]
      }
    }
    return ""
  }

  proc is_scan_master { master_name } {
    foreach { plain scan } $::env(SCAN_CELL_MAP) {
      if { [string match $scan* $master_name] } {
        return 1
      }
    }
    return 0
  }

  # clock gates and lockup latches are sequential cells but take no chain
  # position
  proc is_flop { master } {
    if { ![$master isSequential] || [$master isBlock] } {
      return 0
    }
    foreach pattern $::env(SCAN_SKIP_CELLS) {
      if { [string match $pattern [$master getName]] } {
        return 0
      }
    }
    return 1
  }

  # port buffers can be delay cells where those are free for hold repair
  proc is_buffer { master } {
    return [expr { [string match BUF* [$master getName]] || [string match HB* [$master getName]] }]
  }

  proc port_net { name } {
    set bterm [[ord::get_db_block] findBTerm $name]
    if { $bterm eq "NULL" } {
      utl::error FLW 910 "scan port $name is missing"
    }
    return [$bterm getNet]
  }

  proc output_net { inst pin } {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
      $iterm connect $net
    }
    return $net
  }

  # Replace every sequential cell by its scan twin, which has the same D, CLK
  # and QN. Instances are rebuilt because odb swaps masters only between cells
  # with the same terminals.
  proc swap_flops { } {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $::env(SCAN_ENABLE)]
    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { ![is_flop $master] } {
        continue
      }
      set twin_name [twin_name [$master getName]]
      if { $twin_name eq "" } {
        if { ![is_scan_master [$master getName]] } {
          lappend left "[$inst getName] ([$master getName])"
        }
        continue
      }
      set twin [$db findMaster $twin_name]
      if { $twin eq "NULL" } {
        utl::error FLW 911 "scan twin $twin_name of [$master getName] is not loaded"
      }
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } {
          continue
        }
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
      # a rebuilt flop keeps its placement group, such as a floorplan band
      set group [$inst getGroup]
      odb::dbInst_destroy $inst
      set scan_inst [odb::dbInst_create $block $twin $name]
      if { $group ne "NULL" } {
        $group addInst $scan_inst
      }
      foreach { pin net } $connections {
        [$scan_inst findITerm $pin] connect $net
      }
      [$scan_inst findITerm SE] connect $enable
      incr swapped
    }
    if { [llength $left] > 0 } {
      utl::error FLW 912 "[llength $left] sequential cells have no scan twin: [lrange $left 0 9]"
    }
    utl::info FLW 913 "Swapped $swapped flops for scan flops."
    return $swapped
  }

  # Remove a constant driver and the buffers behind it once the net has no
  # other load, as left on a scan output by the RTL.
  proc remove_constant_driver { net } {
    set block [ord::get_db_block]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set inputs [lmap input [$inst getITerms] {
        expr { [$input isInputSignal] ? $input : [continue] }
      }]
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        return
      }
      if { [llength $inputs] == 0 && [string match TIE* [$master getName]] } {
        odb::dbInst_destroy $inst
      } elseif { [llength $inputs] == 1 && [$master getType] eq "CORE" } {
        set upstream [[lindex $inputs 0] getNet]
        odb::dbInst_destroy $inst
        if { $upstream ne "NULL" } {
          remove_constant_driver $upstream
        }
      } else {
        utl::error FLW 914 "[$net getName] is driven by [$inst getName], not by a tie-off"
      }
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
      return
    }
  }

  # The scan input of a hardened block that a scan_in port net feeds, through
  # the port buffers if the floorplan added them.
  proc block_scan_input { net } {
    set found [block_inputs_behind $net 4]
    if { [llength $found] != 1 } {
      utl::error FLW 921 "[$net getName] feeds [llength $found] block scan inputs, not one"
    }
    return [lindex $found 0]
  }

  proc block_inputs_behind { net depth } {
    set found {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        lappend found $iterm
      } elseif { $depth > 0 && [is_buffer [$inst getMaster]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend found {*}[block_inputs_behind [$output getNet] [expr { $depth - 1 }]]
          }
        }
      }
    }
    return $found
  }

  # A port buffer whose output lost its last load goes, and so on upstream.
  proc remove_idle_buffers { net } {
    if { [llength [$net getBTerms]] > 0 } {
      return
    }
    set iterms [$net getITerms]
    if { [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] } {
      return
    }
    set inst [[lindex $iterms 0] getInst]
    if { ![is_buffer [$inst getMaster]] } {
      return
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if { $upstream ne "NULL" } {
      remove_idle_buffers $upstream
    }
  }

  # Move the block's scan input from the port to the end of the spine segment,
  # and return the net of the block's matching scan output.
  proc continue_through_block { chain segment_end } {
    upvar block_inputs block_inputs
    set input [lindex $block_inputs $chain]
    set inst [$input getInst]
    set fed [$input getNet]
    $input disconnect
    $input connect $segment_end
    remove_idle_buffers $fed
    set output_name [string map [list $::env(SCAN_IN) $::env(SCAN_OUT)] [[$input getMTerm] getName]]
    set output [$inst findITerm $output_name]
    if { $output eq "NULL" } {
      utl::error FLW 922 "[$inst getName] has no $output_name"
    }
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create [ord::get_db_block] "scan_chain_$chain"]
      $output connect $net
    }
    return $net
  }

  # The clock input port behind a net, through buffers, inverters and clock
  # gates, or "" where another cell drives it.
  proc clock_port { net } {
    for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          return [$bterm getName]
        }
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
          break
        }
      }
      if { $driver eq "NULL" } {
        return ""
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if { [[$driver getMTerm] getName] eq "GCLK" && [$master findMTerm CLK] ne "NULL" } {
        set net [[$inst findITerm CLK] getNet]
        continue
      }
      set inputs [lmap input [$inst getITerms] {
        expr { [$input isInputSignal] ? $input : [continue] }
      }]
      if { [llength $inputs] != 1 || [$master isSequential] || [$master isBlock] } {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
    return ""
  }

  # the one flop clock domain among the inputs of a hardened block
  proc block_domain { inst domains } {
    set found {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set port [clock_port [$iterm getNet]]
        if { $port in $domains && $port ni $found } {
          lappend found $port
        }
      }
    }
    if { [llength $found] != 1 } {
      utl::error FLW 928 "[$inst getName] has [llength $found] clock domains ($found), not one"
    }
    return [lindex $found 0]
  }

  proc sync_flop { name patterns } {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return 1
      }
    }
    return 0
  }

  # A latch that is transparent while the launching clock is low holds the
  # launched bit through the high phase, which covers the capture clock's
  # later arrival in the other domain.
  proc insert_lockup { launch data name } {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
    # The latch stands beside the launching flop, on its clock's leaf. Set
    # halfway to the next segment, it hung 84.9 ps of clock slew at TT on
    # that leaf (run S7), and the long wire is better left to the data.
    lassign [$launch getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $output
  }

  # Order the scan flops along a serpentine of horizontal bands, each band
  # run in the other direction, and cut the order into equal chains. Every
  # chain starts at its scan_in port and ends at its scan_out port. Each
  # clock domain stays together, the smallest first, and a lockup latch
  # stands wherever a chain passes from one domain to the next.
  proc stitch_chains { } {
    set block [ord::get_db_block]
    set chains $::env(SCAN_CHAINS)
    set band [ord::microns_to_dbu $::env(SCAN_BAND_HEIGHT)]
    set through_blocks [expr { [info exists ::env(SCAN_THROUGH_BLOCKS)] && $::env(SCAN_THROUGH_BLOCKS) }]

    # a chain that continues through a hardened block keeps the block input
    # that its scan_in port feeds in the RTL, found before the port net changes
    set block_inputs {}
    if { $through_blocks } {
      for { set chain 0 } { $chain < $chains } { incr chain } {
        lappend block_inputs [block_scan_input [port_net "$::env(SCAN_IN)\[$chain\]"]]
      }
    }

    set flops {}
    set sizes {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { ![is_flop $master] } {
        continue
      }
      if { ![is_scan_master [$master getName]] } {
        utl::error FLW 915 "[$inst getName] ([$master getName]) is not a scan flop"
      }
      if { ![$inst isPlaced] } {
        utl::error FLW 916 "[$inst getName] is not placed; stitch after global placement"
      }
      if { [[$inst findITerm SI] getNet] ne "NULL" } {
        utl::error FLW 917 "[$inst getName] is already stitched"
      }
      set domain [clock_port [[$inst findITerm CLK] getNet]]
      if { $domain eq "" } {
        utl::error FLW 925 "the clock of [$inst getName] comes from no clock input port"
      }
      lassign [$inst getLocation] x y
      set row [expr { $y / $band }]
      set key [expr { $row % 2 ? $x : -$x }]
      lappend flops [list $row $key [$inst getName] $inst $domain]
      dict incr sizes $domain
    }
    set count [llength $flops]
    if { $count < $chains } {
      utl::error FLW 918 "$count scan flops for $chains chains"
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]

    # Largest domain first, each in serpentine order, so that every chain
    # starts in the main clock's domain and its scan input keeps that clock's
    # input budget.
    set domains [dict keys [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $sizes]]]
    set ordered {}
    foreach domain $domains {
      foreach flop $flops {
        if { [lindex $flop 4] eq $domain } {
          lappend ordered $flop
        }
      }
    }
    set flops $ordered

    # A segment never ends on a synchronizer's flop, since the lockup latch,
    # the next chain or the scan output behind it would read the first stage
    # as a crossing. Such a flop trades places with the nearest earlier flop
    # of its own domain and chain.
    set sync_patterns [expr { [info exists ::env(SCAN_SYNC_FLOPS)] ? $::env(SCAN_SYNC_FLOPS) : "" }]
    set ends {}
    for { set chain 0 } { $chain < $chains } { incr chain } {
      set first [expr { $chain * $count / $chains }]
      set last [expr { ($chain + 1) * $count / $chains - 1 }]
      for { set i $first } { $i < $last } { incr i } {
        if { [lindex $flops $i 4] ne [lindex $flops [expr { $i + 1 }] 4] } {
          lappend ends [list $first $i]
        }
      }
      lappend ends [list $first $last]
      if { [lindex $flops $first 4] ne [lindex $domains 0] } {
        utl::error FLW 978 "chain segment $chain would start in [lindex $flops $first 4], not in [lindex $domains 0]"
      }
    }
    foreach end $ends {
      lassign $end first i
      set domain [lindex $flops $i 4]
      set j $i
      while { $j >= $first && [lindex $flops $j 4] eq $domain && [sync_flop [lindex $flops $j 2] $sync_patterns] } {
        incr j -1
      }
      if { $j < $first || [lindex $flops $j 4] ne $domain } {
        utl::error FLW 979 "the $domain segment ending at [lindex $flops $i 2] holds only synchronizer flops"
      }
      if { $j != $i } {
        set moved [lindex $flops $i]
        lset flops $i [lindex $flops $j]
        lset flops $j $moved
        utl::info FLW 980 "[lindex $flops $i 2] ends its segment in place of the synchronizer flop [lindex $moved 2]"
      }
    }

    set block_domains {}
    if { $through_blocks } {
      foreach input $block_inputs {
        lappend block_domains [block_domain [$input getInst] $domains]
      }
    }
    if { [llength [lsort -unique [concat $domains $block_domains]]] > 1 } {
      set lockup_cell [expr { [info exists ::env(SCAN_LOCKUP_CELL)] ? $::env(SCAN_LOCKUP_CELL) : "" }]
      set lockup_master [[ord::get_db] findMaster $lockup_cell]
      if { $lockup_master eq "NULL" } {
        utl::error FLW 926 "the scan flops have clocks [join $domains {, }], and the lockup cell\
          SCAN_LOCKUP_CELL ($lockup_cell) is not loaded"
      }
      foreach pin { D CLK Q } {
        if { [$lockup_master findMTerm $pin] eq "NULL" } {
          utl::error FLW 926 "lockup cell $lockup_cell has no pin $pin"
        }
      }
      # a lockup latch must never be taken for a scan flop by a later run
      if { [is_flop $lockup_master] } {
        utl::error FLW 927 "SCAN_SKIP_CELLS does not skip the lockup cell $lockup_cell"
      }
    }

    # SCAN_CHAIN_ORDER names the chain that takes each successive segment of
    # the serpentine, so that a chain can start next to the block it enters
    set order [expr { [info exists ::env(SCAN_CHAIN_ORDER)] ? $::env(SCAN_CHAIN_ORDER) : [lsearch -all [lrepeat $chains x] x] }]
    if { [lsort -integer $order] ne [lsearch -all [lrepeat $chains x] x] } {
      utl::error FLW 923 "SCAN_CHAIN_ORDER ($order) is not an order of chains 0 to [expr { $chains - 1 }]"
    }

    set lengths {}
    set lockups 0
    for { set chain 0 } { $chain < $chains } { incr chain } {
      set position [lsearch $order $chain]
      set first [expr { $position * $count / $chains }]
      set last [expr { ($position + 1) * $count / $chains - 1 }]
      set previous [port_net "$::env(SCAN_IN)\[$chain\]"]
      set launch ""
      for { set i $first } { $i <= $last } { incr i } {
        lassign [lrange [lindex $flops $i] 3 4] inst domain
        if { $launch ne "" && $domain ne $launch_domain } {
          set previous [insert_lockup $launch $previous "scan_lockup_$lockups"]
          incr lockups
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set launch $inst
        set launch_domain $domain
      }
      set out [[ord::get_db_block] findBTerm "$::env(SCAN_OUT)\[$chain\]"]
      if { $out eq "NULL" } {
        utl::error FLW 919 "scan port $::env(SCAN_OUT)\[$chain\] is missing"
      }
      if { $through_blocks } {
        if { [lindex $block_domains $chain] ne $launch_domain } {
          set previous [insert_lockup $launch $previous "scan_lockup_$lockups"]
          incr lockups
        }
        set previous [continue_through_block $chain $previous]
      }
      set tied [$out getNet]
      $out disconnect
      $out connect $previous
      if { $tied ne "NULL" } {
        remove_constant_driver $tied
      }
      lappend lengths [expr { $last - $first + 1 }]
    }
    utl::info FLW 920 "Stitched $count scan flops into $chains chains of [join $lengths {, }]."
    set sizes [lmap domain $domains { format "%s %d" $domain [dict get $sizes $domain] }]
    utl::info FLW 924 "Inserted $lockups lockup latches between clock domains ([join $sizes {, }] flops)."
    return $lengths
  }
}
