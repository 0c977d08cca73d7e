# Clock balance on global routes

source flow/open.tcl
source flow/report.tcl
open_design build/flow/4_cts.odb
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
global_route -congestion_iterations 100
report_clock_detours

# Rebalance the clock on the global routes. The SRAM clock pins are reached
# over long leaf wires on the lower layers, which the tree's estimate
# undercounts, so each chain of delay cells above a tree is resized until its
# registers meet the register mean, or its SRAMs come the planned offset
# before it.
estimate_parasitics -global_routing
report_corners "global route, before the balance"
set sram_offset 0.15
set tolerance 0.04
set pad_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
set core_root ""
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_mux_core\.} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
    set core_root [[$inst findITerm X] getNet]
  }
}
set groups {}
foreach entry [clock_sinks $core_root] {
  dict lappend groups [lindex $entry 1] [lindex $entry 0]
}
lassign [spread [concat {*}[dict values [dict remove $groups gate sram mux]]] clk_core] register_mean
set chains {}
foreach inst [$block getInsts] {
  if {![string match clock_pad_* [$inst getName]]} {
    continue
  }
  set below [clock_sinks [[$inst findITerm X] getNet]]
  if {[lsearch -index 1 $below gate] >= 0 || [lsearch -index 1 $below mux] >= 0} {
    continue
  }
  dict lappend chains [lsort [lmap entry $below { lindex $entry 0 }]] $inst
}
dict for {pins pads} $chains {
  set goal [expr {[string match *u_macro/* [lindex $pins 0]] ? $register_mean - $sram_offset : $register_mean}]
  set error [expr {$goal - [lindex [spread $pins clk_core] 0]}]
  for {set step 0} {$step < 8 && abs($error) > $tolerance} {incr step} {
    set direction [expr {$error > 0 ? 1 : -1}]
    set swapped ""
    foreach pad $pads {
      set master [[$pad getMaster] getName]
      set index [expr {[lsearch $pad_sizes $master] + $direction}]
      if {$index >= 0 && $index < [llength $pad_sizes]} {
        replace_cell [$pad getName] [lindex $pad_sizes $index]
        set swapped [list $pad $master]
        break
      }
    }
    if {$swapped eq ""} {
      break
    }
    set previous $error
    set error [expr {$goal - [lindex [spread $pins clk_core] 0]}]

    # Stop where the goal is passed, on whichever side is nearer
    if {$error * $previous < 0} {
      if {abs($error) > abs($previous)} {
        replace_cell [[lindex $swapped 0] getName] [lindex $swapped 1]
      }
      break
    }
  }
  puts [format "flow: %d clock pins below %s now %.3f ns against %.3f ns" [llength $pins] \
    [join [lmap pad $pads { $pad getName }]] [lindex [spread $pins clk_core] 0] $goal]
}

# Write the balanced database. Routing starts in a session of its own,
# because repair after resized cells in this session stops with EST-0104.
detailed_placement
check_placement -verbose
save_design 4_1_balance
