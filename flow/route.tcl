# Routing

source flow/open.tcl
source flow/report.tcl
open_design build/flow/4_1_balance.odb
set block [ord::get_db_block]
set reports build/flow/reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Keep the clock's inner nets on Metal4 and Metal5. The reductions leave
# Metal2 and Metal3 room for pin access, which detailed routing needs most.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
report_clock_detours
report_tap_site

# Repair slew and capacitance on the global routes. Nets between the west
# deck's channels detour around the SRAM column, and detailed routing makes
# some nets longer still, so the margins are wide. Every SRAM pin with a
# driver or load over 100 um away first gets a buffer beside it, since the
# SRAMs' own limits (0.6 ns of input slew, 64 fF of output load) are tighter
# than the cells'. Two table data pins 180 um apart shared one net that the
# repair later drove from 1 mm away (0.70 ns of slew, r12e).
# All repair is done here, because an incremental detailed route after
# routing also re-routes the clock trunk's neighbours and left trunk nets
# open (r06, r08).
estimate_parasitics -global_routing
report_corners "global route"
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Return a free point in um, stepping from a pin toward some others until
# clear of every SRAM by 10 um
proc free_point {iterm others} {
  global dbu core macro_boxes
  lassign [$iterm getAvgXY] found x y
  set sum_x 0.0
  set sum_y 0.0
  foreach other $others {
    lassign [$other getAvgXY] found other_x other_y
    set sum_x [expr {$sum_x + $other_x}]
    set sum_y [expr {$sum_y + $other_y}]
  }
  set target_x [expr {$sum_x / [llength $others]}]
  set target_y [expr {$sum_y / [llength $others]}]
  set length [expr {max(1.0, hypot($target_x - $x, $target_y - $y))}]
  set margin [expr {10 * $dbu}]
  for {set step 1} {$step <= 60} {incr step} {
    set distance [expr {min($length, 5.0 * $dbu * $step)}]
    set point_x [expr {$x + ($target_x - $x) * $distance / $length}]
    set point_y [expr {$y + ($target_y - $y) * $distance / $length}]
    set clear [expr {$point_x > [$core xMin] + $margin && $point_x < [$core xMax] - $margin &&
                     $point_y > [$core yMin] + $margin && $point_y < [$core yMax] - $margin}]
    foreach box $macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$point_x > $x1 - $margin && $point_x < $x2 + $margin && $point_y > $y1 - $margin && $point_y < $y2 + $margin} {
        set clear 0
      }
    }
    if {$clear} {
      return [list [expr {$point_x / $dbu}] [expr {$point_y / $dbu}]]
    }
  }

  # Step straight out of the SRAM edge that holds the pin where the way to
  # the other pins crosses the SRAM. Two table data pins of u_slot_pointer
  # found no clear point toward their driver and kept 0.66 ns of slew (r12f).
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set point_y [expr {$y - $y1 < $y2 - $y ? $y1 - $margin - 2 * $dbu : $y2 + $margin + 2 * $dbu}]
      return [list [expr {$x / $dbu}] [expr {$point_y / $dbu}]]
    }
  }
  return ""
}

# Legalize once first, which sets up the placer that insert_buffer calls on
# (it stops with signal 8 in pointOffMacro otherwise)
detailed_placement
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set farthest 0
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lassign [$other getAvgXY] found x y
        set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
        lappend others $other
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set farthest 0
          break
        }
      }
    }
    if {$farthest < 100 * $dbu || [llength $others] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set location [free_point $iterm $others]
    if {$location eq ""} {
      continue
    }
    set name sram_pin_$sram_buffers
    incr sram_buffers
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins [lmap other $others { pin_name $other }] \
        -location $location -buffer_name $name -net_name ${name}_net
    } elseif {[$iterm isInputSignal]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [pin_name $iterm]] -location $location \
        -buffer_name $name -net_name ${name}_net
    }
  }
}
puts "flow: $sram_buffers SRAM pins buffered beside the pin"
repair_design -slew_margin 20 -cap_margin 30
detailed_placement
global_route -end_incremental

# Repair setup, then hold at both corners. The setup margin covers the
# 0.3 ns that the extracted routes lost against the global routes (r08).
estimate_parasitics -global_routing
report_corners "global route, design repaired"
global_route -start_incremental
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1 -allow_setup_violations

# Mend the hold checks that the repair leaves with a delay cell in front of
# each pin that has a nanosecond of setup slack to spare. The repair gives
# up on some scan inputs between regions (RSZ-0064), and detailed routing
# moved hold by up to 0.07 ns (r08), which the margin of 0.1 ns covers.
set mended [mend_hold 0.1 hold_mend]
puts "flow: $mended delay cells put in front of pins short of hold"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global route, timing repaired"
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/route_global_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_drv.rpt
report_clock_tree $reports/route_global_clock.txt
report_clock_levels $reports/clock_levels_global_route.txt "global route, timing repaired"

# Add diodes where a net breaks the antenna ratio
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
save_design 5_1_global_route

# Stop here to judge a change at global route (ROUTE_GLOBAL_ONLY=1)
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  exit
}

# Route in detail, then repair any antenna that is left and route again
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set rounds 0
while {[check_antennas -report_file $reports/route_antennas.rpt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  incr rounds
}

save_design 5_route
