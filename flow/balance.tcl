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
set pad_sizes {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set gate_pad_sizes [concat sg13g2_buf_8 $pad_sizes]

# Resize a chain of delay cells above some pins until their mean arrival
# meets a goal. Each step tries every size on every cell of the chain and
# keeps the trial that leaves the smallest error. The sizes do not order by
# delay: a buf_8 loads the branch above it more than a buf_4, so in r12c the
# smaller cell made a gate's clock pin earlier.
proc resize_chain {pins pads goal {pad_sizes ""}} {
  global tolerance
  if {$pad_sizes eq ""} {
    set pad_sizes $::pad_sizes
  }
  set error [expr {$goal - [lindex [spread $pins clk_core] 0]}]
  for {set step 0} {$step < 4 && abs($error) > $tolerance} {incr step} {
    set best ""
    foreach pad $pads {
      set master [[$pad getMaster] getName]
      foreach size $pad_sizes {
        if {$size eq $master} {
          continue
        }
        replace_cell [$pad getName] $size
        set trial [expr {$goal - [lindex [spread $pins clk_core] 0]}]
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
    set error $best_error
  }
  puts [format "flow: %d clock pins below %s now %.3f ns against %.3f ns" [llength $pins] \
    [join [lmap pad $pads { $pad getName }]] [lindex [spread $pins clk_core] 0] $goal]
}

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

# Resize the delay cells in front of the early gates until their clock pins
# meet the latest gate's
set gate_chains {}
foreach inst [$block getInsts] {
  if {![string match clock_pad_* [$inst getName]]} {
    continue
  }
  set below [clock_sinks [[$inst findITerm X] getNet]]
  set gate_pins [lmap entry $below { expr {[lindex $entry 1] eq "gate" ? [lindex $entry 0] : [continue]} }]
  if {[llength $gate_pins] == 1} {
    dict lappend gate_chains [lindex $gate_pins 0] $inst
  }
}
set gate_goal [tcl::mathfunc::max {*}[arrivals [lmap entry [dict get $groups gate] { lindex $entry 0 }] clk_core]]
dict for {pin pads} $gate_chains {
  resize_chain [list $pin] $pads $gate_goal $gate_pad_sizes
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
# Return whether a regional gate lies above a cell of the clock tree
proc behind_gate {inst} {
  while {[set input [$inst findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return 1
    }
  }
  return 0
}

# A gated group's chain may keep a buf_8, since its gate is closed most of
# the time. An ungated group's padding switches in every cycle.
dict for {pins pads} $chains {
  set goal [expr {[string match *u_macro/* [lindex $pins 0]] ? $register_mean - $sram_offset : $register_mean}]
  set sizes [expr {[behind_gate [lindex $pads 0]] ? $gate_pad_sizes : $pad_sizes}]
  resize_chain $pins $pads $goal $sizes
}

estimate_parasitics -global_routing
report_clock_levels $reports/clock_levels_balance.txt "after the balance, parasitics from global routes"

# Write the balanced database. Routing starts in a session of its own,
# because repair after resized cells in this session stops with EST-0104.
detailed_placement
check_placement -verbose
save_design 4_1_balance
