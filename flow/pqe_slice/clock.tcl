source [file join [file dirname [info script]] ../lib/clock.tcl]

# The platform's clock wire estimate is 51 mohm/um, while the tree runs on
# M5 at 19, which the tree builder would otherwise buffer for.
set_wire_rc -clock -layer M5

::clock_tree::detach_macro_clocks
::clock_tree::note_gates

# The fetch link's registers stand on the outer edge, across the slice from
# the clock pin, and the tree reached them about 100 ps after the mean. The
# engine's budget for the link counts from that mean, and the specification
# holds the slice's insertion to them to 350 ps at SS. The output registers
# get branches of their own 30 ps ahead of the mean, which the request
# outputs' budget gains. The input registers get branches at the mean, since
# an early capture would take the same 30 ps from the response inputs.
# Registers behind a clock gate go on a second branch through their gate.
proc ::clock_tree::register_groups { insts claimed } {
  set free {}
  set gated {}
  foreach inst $insts {
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" || [lsearch -exact $claimed $inst] >= 0 } {
      continue
    }
    set gate [expr { [string match ICG* [[$inst getMaster] getName]] ? $inst : [::clock_tree::clock_gate $clock] }]
    if { $gate ne "" && [lsearch -exact $claimed $gate] >= 0 } {
      continue
    }
    set group [expr { $gate eq "" ? "free" : "gated" }]
    if { [lsearch -exact [set $group] $inst] < 0 } {
      lappend $group $inst
    }
  }
  return [list $free $gated]
}

proc ::clock_tree::db_insts { cells } {
  return [lsort -unique [lmap cell $cells { sta::sta_to_db_inst $cell }]]
}

proc ::clock_tree::claimed_by { instances } {
  set claimed $instances
  foreach inst $instances {
    set clock [$inst findITerm CLK]
    if { $clock ne "NULL" } {
      set gate [::clock_tree::clock_gate $clock]
      if { $gate ne "" } {
        lappend claimed $gate
      }
    }
  }
  return $claimed
}

proc ::clock_tree::after_tree { } {
  set outputs [get_ports {fetch_req_valid fetch_req_vertex[*] fetch_rsp_ready}]
  set inputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]}]
  lassign [register_groups [db_insts [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {}] free gated
  port_branch fetch_out $free -30.0
  port_branch fetch_out_gated $gated -30.0
  set claimed [claimed_by [concat $free $gated]]
  lassign [register_groups [db_insts [get_cells -of_objects [get_fanout -from $inputs -endpoints_only -flat]]] $claimed] free gated
  if { [llength $free] > 0 } {
    port_branch fetch_in $free 0.0
  }
  if { [llength $gated] > 0 } {
    port_branch fetch_in_gated $gated 0.0
  }
  set claimed [claimed_by [concat $claimed $free $gated]]

  # The spine-edge port registers of the visited pipeline hung on late
  # leaves, up to 74 ps after the mean against a port skew limit of 50.
  # Port registers more than 40 ps from the mean move to branches of their
  # own, a dozen to a branch, aimed at the mean.
  set data_outputs [lmap port [all_outputs] {
    expr { [string match {scan_out*} [get_full_name $port]] || [string match {fetch_*} [get_full_name $port]] ? [continue] : $port }
  }]
  set data_inputs [lmap port [all_inputs] {
    expr { [get_full_name $port] in {core_clk test_mode scan_en} || [string match {scan_in*} [get_full_name $port]]
      || [string match {fetch_*} [get_full_name $port]] ? [continue] : $port }
  }]
  set cells [concat [get_fanin -to $data_outputs -startpoints_only -only_cells -flat] \
    [get_cells -of_objects [get_fanout -from $data_inputs -endpoints_only -flat]]]
  set registers [lmap pin [sta::all_registers -clock_pins] {
    expr { [string match ICG* [get_property [$pin instance] ref_name]] ? [continue] : $pin }
  }]
  set mean [::clock_tree::mean_arrival $registers slow]
  set far {}
  foreach inst [db_insts $cells] {
    if { [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set arrival [::clock_tree::mean_arrival [list [get_pins "[$inst getName]/CLK"]] slow]
    if { abs($arrival - $mean) > 40.0 && [lsearch -exact $claimed $inst] < 0 } {
      lappend far $inst
    }
  }
  utl::info FLW 982 [format "%d port registers more than 40 ps from the mean of %.1f ps" [llength $far] $mean]
  if { [llength $far] == 0 } {
    return
  }
  set groups [expr { ([llength $far] + 11) / 12 }]
  set index 0
  foreach group [::clock_tree::location_groups [lmap inst $far { $inst findITerm CLK }] $groups] {
    set members [lmap iterm $group { $iterm getInst }]
    lassign [register_groups $members $claimed] free gated
    foreach kind { free gated } {
      if { [llength [set $kind]] > 0 } {
        port_branch port_[incr index] [set $kind] 0.0
        set claimed [claimed_by [concat $claimed [set $kind]]]
      }
    }
  }
}
