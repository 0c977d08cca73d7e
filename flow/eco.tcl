# Timing ECO on the routed database

source flow/open.tcl
source flow/report.tcl
open_design build/flow/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports build/flow/reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Time the routes with their extracted parasitics
read_spef -corner slow build/flow/5_route_slow.spef
read_spef -corner fast build/flow/5_route_fast.spef
report_corners "routed, before the ECO"
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/eco_hold_before.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/eco_setup_before.rpt

# Record every cell and net, so that each net on a new or resized cell, or
# with other pins, can be routed again
proc layout_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst:[$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set state net:[$net getName] [llength [$net getITerms]]
  }
  return $state
}
set before [layout_state]

# Open an incremental global route for the changed nets. It must be open
# before the first edit, because it routes only the nets that change while it
# is open, and in f1c the delay cell added beside bank 3's gate drove a net
# with no guides that stayed unrouted.
global_route -start_incremental

# Even the regional gates' clock pins on the extracted routes. The balance
# stage evens them on its own global routes, but the route stage's global
# route moves the long branches again, and extraction moves them once more:
# in f1a bank 3's gate came 191 ps before bank 1's, against a limit of 150 ps.
# Each gate more than 120 ps before the latest is brought towards 100 ps
# before it, by resizing its chain of delay cells or, where it has none, with
# a new one beside it. A new cell's input net loses its extracted parasitics,
# so the cell is sized by its own delay, from its input pin to the gate's.
set pad_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set core_root ""
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_mux_core\.} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
    set core_root [[$inst findITerm X] getNet]
  }
}
set gate_pins [lmap entry [clock_sinks $core_root] { expr {[lindex $entry 1] eq "gate" ? [lindex $entry 0] : [continue]} }]
if {[llength $gate_pins] != 6} {
  error "flow: found [llength $gate_pins] regional gates below the core root, not 6"
}
set gate_chains {}
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]]} {
    set below [lmap entry [clock_sinks [[$inst findITerm X] getNet]] { expr {[lindex $entry 1] eq "gate" ? [lindex $entry 0] : [continue]} }]
    if {[llength $below] == 1} {
      dict lappend gate_chains [lindex $below 0] $inst
    }
  }
}
set latest_gate [tcl::mathfunc::max {*}[arrivals $gate_pins clk_core]]
set changed_pads {}
set pads_added 0
foreach pin $gate_pins {
  set time [arrivals [list $pin] clk_core]
  if {$latest_gate - $time <= 0.12} {
    puts [format "flow: gate clock pin %s at %.3f ns, %.0f ps before the latest" $pin $time [expr {($latest_gate - $time) * 1000}]]
    continue
  }
  set goal [expr {$latest_gate - 0.1}]

  # Resize an existing chain, one cell a step
  if {[dict exists $gate_chains $pin]} {
    set error [expr {$goal - $time}]
    for {set step 0} {$step < 4 && abs($error) > 0.02} {incr step} {
      set best ""
      foreach pad [dict get $gate_chains $pin] {
        set master [[$pad getMaster] getName]
        foreach size $pad_sizes {
          if {$size eq $master} {
            continue
          }
          replace_cell [$pad getName] $size
          set trial [expr {$goal - [arrivals [list $pin] clk_core]}]
          if {abs($trial) < abs($error) && ($best eq "" || abs($trial) < abs($best_error))} {
            set best [list $pad $size]
            set best_error $trial
          }
        }
        replace_cell [$pad getName] $master
      }
      if {$best eq ""} {
        break
      }
      replace_cell [[lindex $best 0] getName] [lindex $best 1]
      lappend changed_pads [lindex $best 0]
      set error $best_error
    }
    puts [format "flow: gate clock pin %s from %.3f to %.3f ns against %.3f ns" $pin $time [arrivals [list $pin] clk_core] $goal]
    continue
  }

  # Put a delay cell beside a gate that has no chain
  set gate [[sta::sta_to_db_pin [get_pins $pin]] getInst]
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu) - 5.0}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_pad_eco_$pads_added -net_name clock_pad_eco_${pads_added}_net
  incr pads_added
  set pad [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
  set pad [$pad getInst]
  set best ""
  foreach size [lrange $pad_sizes 1 end] {
    replace_cell [$pad getName] $size
    set delay [expr {[arrivals [list $pin] clk_core] - [arrivals [list [$pad getName]/A] clk_core]}]
    if {$best eq "" || abs($goal - $time - $delay) < abs($goal - $time - $best_delay)} {
      set best $size
      set best_delay $delay
    }
  }
  replace_cell [$pad getName] $best
  lappend changed_pads $pad
  puts [format "flow: gate clock pin %s at %.3f ns given %s, a %s of %.3f ns, for %.3f ns against %.3f ns" $pin $time \
    [$pad getName] $best $best_delay [expr {$time + $best_delay}] $goal]
}
set changed_pads [lsort -unique $changed_pads]
set changed_clock_nets {}
foreach pad $changed_pads {
  foreach iterm [$pad getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set changed_clock_nets [[$iterm getNet] getName] 1
    }
  }
}
puts "flow: [llength $changed_pads] clock delay cells added or resized, [dict size $changed_clock_nets] clock nets to route again"

# Keep the clock network's cells where they are
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch true
    }
  }
}
# The added and resized delay cells may move in legalization. A cell that
# is left dont_touch gets no supply pins from global_connect, and in f1b its
# new output net got no guides and stayed open.
foreach pad $changed_pads {
  $pad setPlacementStatus PLACED
  $pad setDoNotTouch false
}
puts "flow: [llength $clock_nets] clock nets kept in place with their drivers"

# Return the worst slack of a kind (max or min) at a corner, in ns
proc worst_slack {corner kind} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
}

# Drive each net whose edge passes 1.5 ns at the slow corner from a buf_8
# beside its driver. A buffer that the route stage's repair put over an SRAM
# is legalized to the far end of the channel, and in p1j the net to it ran
# 600 um round the west deck from an a21oi_2, with a 2.96 ns edge.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set violators [sta::redirect_string_end]
set slow_nets {}
foreach line [split $violators \n] {
  if {[regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name edge] && $edge > 1.5} {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if {[$net getSigType] ne "CLOCK"} {
      dict set slow_nets [$net getName] $net
    }
  }
}
set edge_count 0
dict for {name net} $slow_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]} }]
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_edge_$edge_count -net_name eco_edge_${edge_count}_net
  incr edge_count
}
puts "flow: $edge_count nets over a 1.5 ns edge driven from a buffer beside their driver"

# Repair only where a check fails or hold is thin, so that a clean design is
# not routed again: setup by sizing alone, then hold with a margin, then mend
# what the hold repair leaves. Buffering for setup stops with RSZ-0074 on
# routed nets. Hold is repaired below 30 ps, because f1b's +3 ps at an SRAM
# input came out at -1 ps in sign-off after the ECO's full route.
if {[worst_slack slow max] < 0} {
  repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
if {min([worst_slack fast min], [worst_slack slow min]) < 0.03} {
  repair_timing -hold -hold_margin 0.05
  set mended [mend_hold 0.05 eco_mend]
  puts "flow: $mended delay cells put in front of pins short of hold"
}

# Legalize the new and resized cells around the others, which stay locked
set after [layout_state]
set locked {}
foreach inst [$block getInsts] {
  set key inst:[$inst getName]
  if {[dict exists $before $key] && [dict get $before $key] eq [dict get $after $key] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off every changed net
set after [layout_state]
set changed {}
foreach inst [$block getInsts] {
  set key inst:[$inst getName]
  if {[dict exists $before $key] && [dict get $before $key] eq [dict get $after $key]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set key net:[$net getName]
  if {![$net isSpecial] && (![dict exists $before $key] || [dict get $before $key] != [dict get $after $key])} {
    dict set changed [$net getName] $net
  }
}
foreach net [dict values $changed] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_clock_nets [$net getName]]} {
    error "flow: the ECO changed clock net [$net getName]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: [dict size $changed] nets to route again after the ECO"
global_route -end_incremental

# Route every net again in detail from its guides, then repair any antenna
# that is left and route again. An incremental detailed route re-routes the
# neighbours of the changed nets as well, and left clock trunk nets with
# their non-default rule open while reporting nothing (r06, r08, r11f), and
# holding those nets as special nets crashed the router (r11d). Routing from
# empty takes the route stage's path, which drew every trunk net whole.
if {[dict size $changed] > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set rounds 0
  while {[check_antennas -report_file $reports/eco_antennas.rpt] && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    incr rounds
  }
}

save_design 5_3_eco
