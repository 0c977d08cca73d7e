# Timing ECO on the routed database

source flow/open.tcl
source flow/report.tcl
open_design build/flow/5_route.odb
set block [ord::get_db_block]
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
report_corners routed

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

# Hold the clock network in place. Its cells are firm and untouched while
# the repair legalizes, so no clock net has to be routed again.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL" && ![regexp {^(clknet_|clock_)|_clock$} $name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch true
    }
  }
  $net setDoNotTouch true
}

# Buffer SRAM outputs beside their pins where a load lies far off. The
# SRAMs' outputs are limited to 64 fF, which a long route alone can exceed.
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set farthest 0
    set loads {}
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
      lappend loads [pin_name $load]
    }
    if {$farthest < 300 * $dbu || [llength $loads] == 0} {
      continue
    }
    set name sram_out_$sram_buffers
    incr sram_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu - 4.0}]] -buffer_name $name -net_name ${name}_net
  }
}
puts "flow: $sram_buffers SRAM outputs buffered beside their pins"

# Repair setup by sizing alone, then hold. Buffering here stops with
# RSZ-0074, since the routed nets have no global route to rebuffer along.
# The SRAM data pins need up to 1.03 ns of hold at the slow corner, and the
# extracted clock differs from the global route's estimate by enough to
# leave some of them short.
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
report_corners "ECO, before routing"

# Take the wires off every changed net and route those nets again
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
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "flow: the ECO changed clock trunk net [$net getName]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: [dict size $changed] nets to route again after the ECO"
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set rounds 0
while {[check_antennas -report_file $reports/eco_antennas.rpt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  incr rounds
}

save_design 5_2_eco
